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
# that read it follow content and not dates
$(DEF_STATE_SRC)/%: % eco/%.patch FORCE
	@mkdir -p $(dir $@)
	@if [ -s eco/$*.patch ]; then patch -s -o $@.tmp $< eco/$*.patch || { rm -f $@.tmp; exit 1; }; else cp $< $@.tmp; fi
	@rm -f $@.tmp.orig $@.tmp.rej
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "patched: $@"; fi

# the patches again from edited copies: make def-state-patches after editing
# a file under $(DEF_STATE_SRC)
def-state-patches:
	@for file in $(DEF_STATE_PATCHED); do \
		diff -u --label a/$$file --label b/$$file $$file $(DEF_STATE_SRC)/$$file > eco/$$file.patch.tmp; \
		[ $$? -le 1 ] || exit 1; mv eco/$$file.patch.tmp eco/$$file.patch; \
	done
