SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
# threads per stage, pinned, since a run repeats exactly only at a fixed
# count: 8 for the slice and for the top up to placement, 12 for the top
# from its clock tree on (its stages run alone after the slice's); these
# are the counts at which the fourth build's databases were made
THREADS := 8
TOP_THREADS := 12
TOP_EARLY_STAGES := floorplan scan pdn place
export THREADS
export TMPDIR := /tmp

LEVELS := bsa_slice bsa_top

TOP_BUILD := build/bsa_top
TIME := /usr/bin/time -f "%e s, %M kB"
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# physical views of a level's cells and macros, and their streams
lefs = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach memory,$(MEMORIES),$(SRAM)/lef/$(memory).lef) \
	$(if $(filter bsa_top,$(1)),$(abspath build/bsa_slice/views/bsa_slice.lef))
streams = $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach memory,$(MEMORIES),$(SRAM)/gds/$(memory).gds) \
	$(if $(filter bsa_top,$(1)),build/bsa_slice/final.gds)

.PHONY: all synth place cts grt route eco patch final handoff signoff ci check-floorplan check-floorplan-bad clean FORCE \
	$(foreach level,$(LEVELS),$(foreach stage,synth floorplan scan pdn place cts grt route eco patch final,$(level)-$(stage))) bsa_slice-views
FORCE:

all: final
synth: $(foreach level,$(LEVELS),$(level)-synth)
place: $(foreach level,$(LEVELS),$(level)-place)
cts: $(foreach level,$(LEVELS),$(level)-cts)
grt: $(foreach level,$(LEVELS),$(level)-grt)
route: $(foreach level,$(LEVELS),$(level)-route)
eco: $(foreach level,$(LEVELS),$(level)-eco)
patch: $(foreach level,$(LEVELS),$(level)-patch)
final: $(foreach level,$(LEVELS),$(level)-final)

# a level's sources are those of its design file, else all of rtl/
rtl = $(if $(wildcard designs/$(1).json),$(shell jq -r '.files[]' designs/$(1).json),$(wildcard rtl/*.v))

# content stamps: a stage's .hash holds the hash of its inputs, the previous
# stage's stamp among them, and is rewritten only when that hash changes, so
# a stage reruns when the content of its inputs changes and never on dates
define stamp
@mkdir -p $(dir $(1))
@sum=$$(cat $(2) | sha256sum); [ "$$sum" = "$$(cat $(1) 2>/dev/null)" ] || echo "$$sum" > $(1)
endef

# openroad stage: level, script, log name, more settings
define openroad
@mkdir -p build/$(1)/logs
LEVEL=$(1) THREADS=$(if $(and $(filter bsa_top,$(1)),$(filter-out $(TOP_EARLY_STAGES),$(3))),$(TOP_THREADS),$(THREADS)) $(4) $(TIME) -o build/$(1)/logs/$(3).time openroad -no_init -exit $(2) > build/$(1)/logs/$(3).log 2>&1 \
	|| (tail -20 build/$(1)/logs/$(3).log; exit 1)
@echo "$(1) $(3): $$(cat build/$(1)/logs/$(3).time)"
endef

# a round of the patch stage (level, round); the stage runs three
PATCH_ROUNDS := 3
define patch_round
$(call openroad,$(1),flow/patch.tcl,patch_find_$(2),PHASE=find ROUND=$(2) ROUNDS=$(PATCH_ROUNDS))
	$(call openroad,$(1),flow/patch.tcl,patch_$(2),PHASE=apply ROUND=$(2) ROUNDS=$(PATCH_ROUNDS))
endef

# stages of one level: its name, then the views of the level below, whose
# content its floorplan stamp holds, and the files that its stream reads
define level
$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-scan: build/$(1)/scan.odb
$(1)-pdn: build/$(1)/pdn.odb
$(1)-place: build/$(1)/place.odb build/$(1)/place.png

build/$(1)/synth.hash: FORCE
	$$(call stamp,$$@,flow/synth.tcl $$(call rtl,$(1)))

build/$(1)/synth.v: build/$(1)/synth.hash
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) RTL="$$(call rtl,$(1))" $$(TIME) -o build/$(1)/logs/synth.time yosys -c flow/synth.tcl > build/$(1)/logs/synth.log 2>&1 \
		|| (tail -20 build/$(1)/logs/synth.log; exit 1)
	@echo "$(1) synth: $$$$(cat build/$(1)/logs/synth.time)"
	@grep -E "Chip area|cells$$$$" build/$(1)/reports/synth_area.txt | tail -2

build/$(1)/floorplan.hash: build/$(1)/synth.hash $(2) FORCE
	$$(call stamp,$$@,build/$(1)/synth.hash $(2) flow/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1)_func.sdc constraints/$(1)_flow.sdc)

build/$(1)/floorplan.odb: build/$(1)/floorplan.hash build/$(1)/synth.v
	$$(call openroad,$(1),flow/$(1)/floorplan.tcl,floorplan)

build/$(1)/scan.hash: build/$(1)/floorplan.hash FORCE
	$$(call stamp,$$@,build/$(1)/floorplan.hash flow/setup.tcl flow/scan.tcl)

build/$(1)/scan.odb: build/$(1)/scan.hash build/$(1)/floorplan.odb
	$$(call openroad,$(1),flow/scan.tcl,scan)

build/$(1)/pdn.hash: build/$(1)/scan.hash FORCE
	$$(call stamp,$$@,build/$(1)/scan.hash flow/setup.tcl flow/$(1)/pdn.tcl)

build/$(1)/pdn.odb: build/$(1)/pdn.hash build/$(1)/scan.odb
	$$(call openroad,$(1),flow/$(1)/pdn.tcl,pdn)

build/$(1)/place.hash: build/$(1)/pdn.hash FORCE
	$$(call stamp,$$@,build/$(1)/pdn.hash flow/setup.tcl flow/place.tcl flow/spares.tcl)

build/$(1)/place.odb: build/$(1)/place.hash build/$(1)/pdn.odb
	$$(call openroad,$(1),flow/place.tcl,place)
	@cat build/$(1)/reports/place_utilization.txt
	@grep -E "^(wns|tns)" build/$(1)/reports/place_timing.txt

build/$(1)/place.png: build/$(1)/place.odb flow/image.py
	klayout -zz -r flow/image.py -rd source=build/$(1)/place.def -rd target=$$@ -rd lefs="$$(call lefs,$(1))"

$(1)-cts: build/$(1)/cts.odb
$(1)-grt: build/$(1)/grt.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco.odb
$(1)-patch: build/$(1)/patch.odb
$(1)-final: build/$(1)/final.gds build/$(1)/final.png

build/$(1)/cts.hash: build/$(1)/place.hash FORCE
	$$(call stamp,$$@,build/$(1)/place.hash flow/setup.tcl flow/buffer_strings.tcl flow/cts.tcl $(wildcard flow/$(1)/trunk.tcl flow/$(1)/balance.tcl))

build/$(1)/cts.odb: build/$(1)/cts.hash build/$(1)/place.odb
	$$(call openroad,$(1),flow/cts.tcl,cts)
	@grep -E "^(wns|tns|worst)" build/$(1)/reports/cts_timing.txt

build/$(1)/grt.hash: build/$(1)/cts.hash FORCE
	$$(call stamp,$$@,build/$(1)/cts.hash flow/setup.tcl flow/buffer_strings.tcl flow/diodes.tcl flow/grt.tcl)

build/$(1)/grt.odb: build/$(1)/grt.hash build/$(1)/cts.odb
	$$(call openroad,$(1),flow/grt.tcl,grt)
	@grep -A10 "Final congestion report" build/$(1)/logs/grt.log > build/$(1)/reports/congestion.txt
	@tail -1 build/$(1)/reports/congestion.txt
	@grep -E "^(wns|tns|worst)" build/$(1)/reports/global_route_timing.txt | tail -3

build/$(1)/route.hash: build/$(1)/grt.hash FORCE
	$$(call stamp,$$@,build/$(1)/grt.hash flow/setup.tcl flow/route.tcl)

build/$(1)/route.odb: build/$(1)/route.hash build/$(1)/grt.odb
	$$(call openroad,$(1),flow/route.tcl,route)
	@grep "Number of violations" build/$(1)/logs/route.log | tail -1

build/$(1)/eco.hash: build/$(1)/route.hash FORCE
	$$(call stamp,$$@,build/$(1)/route.hash flow/setup.tcl flow/buffer_strings.tcl flow/eco_procs.tcl flow/diodes.tcl flow/eco.tcl)

build/$(1)/eco.odb: build/$(1)/eco.hash build/$(1)/route.odb
	$(if $(filter bsa_top,$(1)),$$(call openroad,$(1),flow/eco.tcl,eco_extract,PHASE=extract))
	$$(call openroad,$(1),flow/eco.tcl,eco)
	@cat build/$(1)/reports/eco.txt

build/$(1)/patch.hash: build/$(1)/eco.hash FORCE
	$$(call stamp,$$@,build/$(1)/eco.hash flow/setup.tcl flow/eco_procs.tcl flow/diodes.tcl flow/patch.tcl)

build/$(1)/patch.odb: build/$(1)/patch.hash build/$(1)/eco.odb
	$$(call patch_round,$(1),1)
	$$(call patch_round,$(1),2)
	$$(call patch_round,$(1),3)
	@cat build/$(1)/reports/patch.txt

build/$(1)/final.hash: build/$(1)/patch.hash FORCE
	$$(call stamp,$$@,build/$(1)/patch.hash flow/setup.tcl flow/final.tcl)

build/$(1)/final.odb: build/$(1)/final.hash build/$(1)/patch.odb
	$$(call openroad,$(1),flow/final.tcl,final)
	@grep -E "^(wns|tns|slow|fast)" build/$(1)/reports/final_timing.txt

build/$(1)/final.gds: build/$(1)/final.odb flow/stream.py $(3)
	$$(TIME) -o build/$(1)/logs/stream.time klayout -zz -r flow/stream.py -rd design=$(1) -rd source=build/$(1)/final.def \
		-rd target=build/$(1)/final.tmp.gds -rd lefs="$$(call lefs,$(1))" -rd streams="$$(call streams,$(1))" > build/$(1)/logs/stream.log 2>&1 \
		|| (tail -20 build/$(1)/logs/stream.log; exit 1)
	mv build/$(1)/final.tmp.gds $$@
	@echo "$(1) stream: $$$$(cat build/$(1)/logs/stream.time)"

build/$(1)/final.png: build/$(1)/final.odb flow/image.py
	klayout -zz -r flow/image.py -rd source=build/$(1)/final.def -rd target=$$@ -rd lefs="$$(call lefs,$(1))"
endef

$(eval $(call level,bsa_slice))
SLICE_VIEWS := $(addprefix build/bsa_slice/views/,bsa_slice.lef bsa_slice_slow.lib bsa_slice_typ.lib bsa_slice_fast.lib)
$(eval $(call level,bsa_top,$(SLICE_VIEWS),build/bsa_slice/views/bsa_slice.lef build/bsa_slice/final.gds))

# slice abstract for the top: LEF once, Liberty one corner per session. The
# top's stamp holds their content, so a slice run that writes the same views
# leaves the top as it is.
bsa_slice-views: $(SLICE_VIEWS)

build/bsa_slice/views.hash: build/bsa_slice/final.hash FORCE
	$(call stamp,$@,build/bsa_slice/final.hash flow/setup.tcl flow/views.tcl flow/lef_antenna.tcl)

$(SLICE_VIEWS) &: build/bsa_slice/views.hash build/bsa_slice/final.odb
	$(call openroad,bsa_slice,flow/views.tcl,views_slow,CORNER=slow)
	$(call openroad,bsa_slice,flow/views.tcl,views_typ,CORNER=typ)
	$(call openroad,bsa_slice,flow/views.tcl,views_fast,CORNER=fast)

# the placed design against the floorplan and scan plan, and a broken
# floorplan that the check must reject
check-floorplan: $(foreach level,$(LEVELS),build/$(level)/place.odb)
	$(foreach level,$(LEVELS),LEVEL=$(level) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
		| tee build/$(level)/reports/check_floorplan.txt | grep -E "^(PASS|FAIL)|misses" &&) true

check-floorplan-bad: build/bsa_slice/place.odb
	! LEVEL=bsa_slice CASE=tests/cases/floorplan_bad.tcl openroad -no_init -exit scripts/check_floorplan.tcl \
		> build/bsa_slice/logs/check_floorplan_bad.log 2>&1
	@grep -E "^FAIL" build/bsa_slice/logs/check_floorplan_bad.log

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist,
# SPEF per corner, the constraints by mode and the flat clock report
HANDOFF := build/handoff
TOP_VIEWS := $(addprefix build/bsa_top/views/,bsa_top.lef bsa_top_slow.lib bsa_top_typ.lib bsa_top_fast.lib)
CLOCK_REPORTS := $(HANDOFF)/core_clk_slow.txt $(HANDOFF)/core_clk_fast.txt

.PHONY: bsa_top-views handoff-readback
bsa_top-views: $(TOP_VIEWS)

build/bsa_top/views.hash: build/bsa_top/final.hash FORCE
	$(call stamp,$@,build/bsa_top/final.hash flow/setup.tcl flow/views.tcl flow/lef_antenna.tcl)

$(TOP_VIEWS) &: build/bsa_top/views.hash build/bsa_top/final.odb
	$(call openroad,bsa_top,flow/views.tcl,views_slow,CORNER=slow)
	$(call openroad,bsa_top,flow/views.tcl,views_typ,CORNER=typ)
	$(call openroad,bsa_top,flow/views.tcl,views_fast,CORNER=fast)

# the top's Liberty views as handed off, written over copies of the flow's
# views, which stay as they are: input setup and hold values measured flat
# with the 5% derates in force, since a reader's derate does not reach a
# model's checks, and clock-to-output delays moved to the flat netlists'
# nominal delays, since the reader derates those arcs itself
TOP_HANDOFF_LIBS := $(foreach corner,slow typ fast,$(HANDOFF)/bsa_top_$(corner).lib)
HANDOFF_TOP_VIEWS := $(addprefix $(TOP_BUILD)/views/,bsa_top.lef bsa_top_slow.lib bsa_top_typ.lib bsa_top_fast.lib)
view_inputs = $(foreach level,bsa_slice $(FLAT_TOP),$(subst %,$(level),$(FLAT_NETLIST)) \
	$(foreach cells,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(subst %,$(level),$(FLAT_PARASITICS))/$(cells).spef))

$(HANDOFF)/logs/top_views.hash: $(filter %.lib,$(HANDOFF_TOP_VIEWS)) FORCE
	$(call stamp,$@,scripts/derate_view.tcl scripts/flat_design.tcl constraints/bsa_top_func.sdc constraints/bsa_top_flow.sdc \
		$(filter %.lib,$(HANDOFF_TOP_VIEWS)) $(view_inputs))

$(TOP_HANDOFF_LIBS) &: $(HANDOFF)/logs/top_views.hash
	@for corner in slow typ fast; do \
		$(flat_inputs) CORNER=$$corner VIEW=$(TOP_BUILD)/views/bsa_top_$$corner.lib TARGET=$(HANDOFF)/bsa_top_$$corner.lib \
			$(TIME) -o $(HANDOFF)/logs/derate_view_$$corner.time sta -no_init -exit scripts/derate_view.tcl \
			> $(HANDOFF)/logs/derate_view_$$corner.log 2>&1 || { tail -5 $(HANDOFF)/logs/derate_view_$$corner.log; exit 1; }; \
		grep -E "^($$corner:|kept|spread)" $(HANDOFF)/logs/derate_view_$$corner.log; \
		echo "bsa_top derate_view $$corner: $$(cat $(HANDOFF)/logs/derate_view_$$corner.time)"; \
	done

# flat clock report from the sign-off command's netlists and parasitics. A
# missed limit is written into the report and does not stop the hand-off,
# but a report that stops short does.
flat_files = $(foreach level,bsa_slice $(FLAT_TOP),$(subst %,$(level),$(FLAT_NETLIST)) \
	$(foreach cells,slow_1p08V_125C fast_1p32V_m40C,$(subst %,$(level),$(FLAT_PARASITICS))/$(cells).spef))

$(HANDOFF)/logs/clock.hash: FORCE
	$(call stamp,$@,scripts/clock_report.tcl scripts/flat_design.tcl constraints/bsa_top_func.sdc $(flat_files))

$(CLOCK_REPORTS) &: $(HANDOFF)/logs/clock.hash
	@mkdir -p $(HANDOFF)/logs
	@for corner in slow fast; do \
		rm -f $(HANDOFF)/core_clk_$$corner.txt; \
		$(flat_inputs) CORNER=$$corner REPORT=$(HANDOFF)/core_clk_$$corner.txt $(TIME) -o $(HANDOFF)/logs/core_clk_$$corner.time \
			sta -no_init -exit scripts/clock_report.tcl > $(HANDOFF)/logs/core_clk_$$corner.log 2>&1; \
		grep -E "^(Error|$$corner )" $(HANDOFF)/logs/core_clk_$$corner.log; \
		grep -q "^$$corner skew " $(HANDOFF)/core_clk_$$corner.txt || exit 1; \
	done

handoff: $(SLICE_VIEWS) $(HANDOFF_TOP_VIEWS) $(TOP_HANDOFF_LIBS) build/bsa_slice/final.gds $(TOP_BUILD)/final.gds $(CLOCK_REPORTS)
	@mkdir -p $(HANDOFF)
	for level in bsa_slice:build/bsa_slice bsa_top:$(TOP_BUILD); do \
		folder=$${level#*:}; level=$${level%:*}; \
		cp $$folder/final.gds $(HANDOFF)/$$level.gds \
		&& cp $$folder/final.v $(HANDOFF)/$$level.v \
		&& cp $$folder/final_slow.spef $(HANDOFF)/$${level}_slow.spef \
		&& cp $$folder/final.spef $(HANDOFF)/$${level}_typ.spef \
		&& cp $$folder/final_fast.spef $(HANDOFF)/$${level}_fast.spef \
		&& cp $$folder/views/$$level.lef $(HANDOFF)/ \
		&& cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/ || exit 1; \
	done
	cp build/bsa_slice/views/bsa_slice_{slow,typ,fast}.lib $(HANDOFF)/
	python3 scripts/handoff_manifest.py $(HANDOFF)

# the top's timing view as handed off, read back in a clean session and
# held to the flat netlists at both sign-off corners
handoff-readback: handoff
	@mkdir -p $(HANDOFF)/readback
	@status=0; for corner in slow fast; do \
		rm -f $(HANDOFF)/readback/flat_$$corner.txt; \
		$(flat_inputs) SOURCE=flat CORNER=$$corner RESULTS=$(HANDOFF)/readback/flat_$$corner.txt \
			sta -no_init -exit scripts/handoff_readback.tcl > $(HANDOFF)/readback/flat_$$corner.log 2>&1 \
			|| { tail -5 $(HANDOFF)/readback/flat_$$corner.log; exit 1; }; \
		SOURCE=view VIEW=$(HANDOFF)/bsa_top_$$corner.lib CORNER=$$corner RESULTS=$(HANDOFF)/readback/flat_$$corner.txt \
			sta -no_init -exit scripts/handoff_readback.tcl > $(HANDOFF)/readback/view_$$corner.log 2>&1 || status=1; \
		grep -E "^(Error|$$corner )" $(HANDOFF)/readback/view_$$corner.log; \
	done; exit $$status

# the full sign-off: every level to GDS, the sign-off command on each, and
# the project's own checks, which read the sign-off runs' netlists and
# parasitics. With make -j2 the slice's run goes on beside the top's
# stages. SIGNOFF_ARGS adds options to both runs: --release for a release
# (the command takes --record only in a run without --release).
SIGNOFF_ARGS ?=
SIGNOFF_CORES := 3
TOP_SIGNOFF_CORES := 10
.PHONY: signoff-bsa_slice signoff-bsa_top

signoff-bsa_slice: bsa_slice-final
	signoff run signoff/bsa_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# the top's run reads the slice's run for its levels, lvs and power checks,
# so it starts only once that run has ended
signoff-bsa_top: final signoff-bsa_slice
	signoff run signoff/bsa_top.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff: signoff-bsa_slice signoff-bsa_top
	$(MAKE) check-own
	$(MAKE) slice-budgets
	$(MAKE) check-slice-budgets
	$(MAKE) handoff
	$(MAKE) slice-cover

# continuous integration: function at both levels, the slice placed, the
# constraints held to their limits, and the floorplan and reset checks
CI_OUT := build/ci

ci:
	@mkdir -p $(CI_OUT)
	signoff run signoff/bsa_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bsa_top
	signoff run signoff/bsa_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bsa_slice
	$(MAKE) bsa_slice-place bsa_top-synth
	signoff run signoff/bsa_slice.toml --early build/bsa_slice/place.odb
	signoff run signoff/bsa_top.toml --early build/bsa_top/synth.v
	LEVEL=bsa_slice openroad -no_init -exit scripts/check_floorplan.tcl > $(CI_OUT)/check_floorplan.log 2>&1 \
		|| (grep -E "FAIL|miss" $(CI_OUT)/check_floorplan.log; exit 1)
	$(MAKE) check-floorplan-bad
	LEVEL=bsa_slice ODB=build/bsa_slice/place.odb openroad -no_init -exit scripts/check_spares.tcl > $(CI_OUT)/check_spares.log 2>&1 \
		|| (grep -E "^spares" $(CI_OUT)/check_spares.log; exit 1)
	$(MAKE) check-reset-x check-reset-x-bad
	@echo "ci: 11 passed, 0 failed"

include mk/checks.mk
include mk/handoff_budgets.mk
include mk/notes.mk
include mk/spares.mk
