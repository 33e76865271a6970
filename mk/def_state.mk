# Release 1.1: definition state read-back, a functional ECO on the released
# top. The released RTL, model, bench and flow scripts stay as they are; the
# files that the change touches are patches in eco/, applied here to a copy
# in a build tree of its own. The copy holds only the changed files, and its
# design file (designs/bsa_top_def_state.json) names the others by their
# released paths.
DEF_STATE := build/bsa_top_def_state
DEF_STATE_SRC := $(DEF_STATE)/src
DEF_STATE_PATCHED := rtl/bsa_registers.v rtl/bsa_top.v model/bsa_model.sv tb/bsa_top_tb.sv
DEF_STATE_COPY := $(addprefix $(DEF_STATE_SRC)/,$(DEF_STATE_PATCHED))

.PHONY: def-state-src def-state-patches
def-state-src: $(DEF_STATE_COPY)

# each copy is written only when its content changes, so that the stages
# that read it follow content and not dates. patch writes to standard output,
# since it refuses to create a file through an absolute symbolic link, and
# build/ can be one.
$(DEF_STATE_SRC)/%: % eco/%.patch FORCE
	@mkdir -p $(dir $@)
	@if [ -s eco/$*.patch ]; then patch -s -r - -o - $< eco/$*.patch > $@.tmp || { rm -f $@.tmp; exit 1; }; else cp $< $@.tmp; fi
	@rm -f $@.tmp.orig $@.tmp.rej
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "patched: $@"; fi

# the patches again from edited copies: make def-state-patches after editing
# a file under $(DEF_STATE_SRC)
def-state-patches:
	@for file in $(DEF_STATE_PATCHED); do \
		diff -u --label a/$$file --label b/$$file $$file $(DEF_STATE_SRC)/$$file > eco/$$file.patch.tmp; \
		[ $$? -le 1 ] || exit 1; mv eco/$$file.patch.tmp eco/$$file.patch; \
	done

# the copy's synthesis, the reference netlist for equivalence: the released
# script run from a folder of its own, in which build/bsa_top leads to the
# copy's tree, so that nothing of the released build is written
DEF_STATE_RTL = $(shell jq -r '.files[]' designs/bsa_top_def_state.json)

$(DEF_STATE)/synth.hash: $(DEF_STATE_COPY) FORCE
	$(call stamp,$@,flow/synth.tcl $(DEF_STATE_RTL))

$(DEF_STATE)/synth.v: $(DEF_STATE)/synth.hash
	@mkdir -p $(DEF_STATE)/logs $(DEF_STATE)/root/build
	@ln -sfn ../.. $(DEF_STATE)/root/build/bsa_top
	cd $(DEF_STATE)/root && LEVEL=bsa_top RTL="$(abspath $(DEF_STATE_RTL))" $(TIME) -o ../logs/synth.time \
		yosys -c $(abspath flow/synth.tcl) > ../logs/synth.log 2>&1 || (tail -20 ../logs/synth.log; exit 1)
	@echo "bsa_top_def_state synth: $$(cat $(DEF_STATE)/logs/synth.time)"
	@grep -E "Chip area|cells$$" $(DEF_STATE)/reports/synth_area.txt | tail -2

# the gate-level patch: the select and the glue in front of the read-data
# and error registers, mapped on its own and spliced into the released
# final database by the ECO stage
$(DEF_STATE)/patch.hash: FORCE
	$(call stamp,$@,eco/netlist/synth_patch.tcl eco/netlist/bsa_def_state_patch.v)

$(DEF_STATE)/patch.json: $(DEF_STATE)/patch.hash
	@mkdir -p $(DEF_STATE)/logs $(DEF_STATE)/reports
	OUT=$(DEF_STATE) yosys -c eco/netlist/synth_patch.tcl > $(DEF_STATE)/logs/patch_synth.log 2>&1 \
		|| (tail -20 $(DEF_STATE)/logs/patch_synth.log; exit 1)
	@grep -E "cells$$" $(DEF_STATE)/reports/patch_area.txt

# the ECO stage on the released final database: edit, place and route in
# one session, extraction in its own, and sizing from routed parasitics;
# the released final stage then writes the database, netlist and
# parasitics, from a folder in which build/bsa_top leads to the ECO's tree
define def_state_session
@mkdir -p $(DEF_STATE)/logs
LEVEL=bsa_top THREADS=$(TOP_THREADS) PHASE=$(1) $(TIME) -o $(DEF_STATE)/logs/def_state_$(1).time \
	openroad -no_init -exit eco/def_state.tcl > $(DEF_STATE)/logs/def_state_$(1).log 2>&1 \
	|| (tail -20 $(DEF_STATE)/logs/def_state_$(1).log; exit 1)
@echo "bsa_top_def_state $(1): $$(cat $(DEF_STATE)/logs/def_state_$(1).time)"
endef

define def_state_root
@mkdir -p $(DEF_STATE)/logs $(DEF_STATE)/root/build
@ln -sfn ../.. $(DEF_STATE)/root/build/bsa_top
@ln -sfn $(abspath build/bsa_slice) $(DEF_STATE)/root/build/bsa_slice
@for folder in flow constraints; do ln -sfn $(abspath $$folder) $(DEF_STATE)/root/$$folder; done
endef

.PHONY: def-state def-state-final
def-state: $(DEF_STATE)/patch.odb
def-state-final: $(DEF_STATE)/final.gds $(DEF_STATE)/final.png

$(DEF_STATE)/def_state.hash: $(DEF_STATE)/patch.hash build/bsa_top/final.hash FORCE
	$(call stamp,$@,$(DEF_STATE)/patch.hash build/bsa_top/final.hash flow/setup.tcl flow/eco_procs.tcl eco/def_state.tcl eco/def_state_procs.tcl)

$(DEF_STATE)/def_state.odb: $(DEF_STATE)/def_state.hash $(DEF_STATE)/patch.json build/bsa_top/final.odb
	$(call def_state_session,edit)
	@cat $(DEF_STATE)/reports/def_state.txt

$(DEF_STATE)/patch.odb: $(DEF_STATE)/def_state.odb
	$(call def_state_session,extract)
	$(call def_state_session,size)
	@tail -3 $(DEF_STATE)/reports/def_state.txt

$(DEF_STATE)/final.hash: $(DEF_STATE)/def_state.hash FORCE
	$(call stamp,$@,$(DEF_STATE)/def_state.hash flow/setup.tcl flow/final.tcl)

$(DEF_STATE)/final.odb: $(DEF_STATE)/final.hash $(DEF_STATE)/patch.odb
	$(def_state_root)
	cd $(DEF_STATE)/root && LEVEL=bsa_top THREADS=$(TOP_THREADS) $(TIME) -o ../logs/final.time \
		openroad -no_init -exit flow/final.tcl > ../logs/final.log 2>&1 || (tail -20 ../logs/final.log; exit 1)
	@echo "bsa_top_def_state final: $$(cat $(DEF_STATE)/logs/final.time)"
	@grep -E "^(wns|tns|slow|fast)" $(DEF_STATE)/reports/final_timing.txt
	$(call def_state_session,report)
	@cat $(DEF_STATE)/reports/def_state_paths.txt | grep -E "^(==|slow|fast)"

$(DEF_STATE)/final.gds: $(DEF_STATE)/final.odb flow/stream.py build/bsa_slice/views/bsa_slice.lef build/bsa_slice/final.gds
	$(TIME) -o $(DEF_STATE)/logs/stream.time klayout -zz -r flow/stream.py -rd design=bsa_top -rd source=$(DEF_STATE)/final.def \
		-rd target=$(DEF_STATE)/final.tmp.gds -rd lefs="$(call lefs,bsa_top)" -rd streams="$(call streams,bsa_top)" \
		> $(DEF_STATE)/logs/stream.log 2>&1 || (tail -20 $(DEF_STATE)/logs/stream.log; exit 1)
	mv $(DEF_STATE)/final.tmp.gds $@
	@echo "bsa_top_def_state stream: $$(cat $(DEF_STATE)/logs/stream.time)"

$(DEF_STATE)/final.png: $(DEF_STATE)/final.odb flow/image.py
	klayout -zz -r flow/image.py -rd source=$(DEF_STATE)/final.def -rd target=$@ -rd lefs="$(call lefs,bsa_top)"

# sign-off of release 1.1's top, after the slice's run, which its levels,
# lvs and power checks read
DEF_STATE_SIGNOFF_CORES := 12
.PHONY: signoff-bsa_top_def_state
signoff-bsa_top_def_state: def-state-src $(DEF_STATE)/synth.v $(DEF_STATE)/final.gds signoff-bsa_slice
	signoff run signoff/bsa_top_def_state.toml -j $(DEF_STATE_SIGNOFF_CORES) $(SIGNOFF_ARGS)

# the four-state reset on the patched RTL needs the copy
check-reset-x check-reset-x-bad: $(if $(filter bsa_top_def_state,$(TOP_DESIGN)),def-state-src)

# the top's abstract and timing views of release 1.1, written by the
# released script from a folder in which build/bsa_top leads to the ECO's
# tree, one corner a session
DEF_STATE_VIEWS := $(addprefix $(DEF_STATE)/views/,bsa_top.lef bsa_top_slow.lib bsa_top_typ.lib bsa_top_fast.lib)

$(DEF_STATE)/views.hash: $(DEF_STATE)/final.hash FORCE
	$(call stamp,$@,$(DEF_STATE)/final.hash flow/setup.tcl flow/views.tcl flow/lef_antenna.tcl)

$(DEF_STATE_VIEWS) &: $(DEF_STATE)/views.hash $(DEF_STATE)/final.odb
	$(def_state_root)
	@for corner in slow typ fast; do \
		( cd $(DEF_STATE)/root && LEVEL=bsa_top THREADS=$(TOP_THREADS) CORNER=$$corner $(TIME) -o ../logs/views_$$corner.time \
			openroad -no_init -exit flow/views.tcl > ../logs/views_$$corner.log 2>&1 ) \
			|| { tail -20 $(DEF_STATE)/logs/views_$$corner.log; exit 1; }; \
		echo "bsa_top_def_state views_$$corner: $$(cat $(DEF_STATE)/logs/views_$$corner.time)"; \
	done
