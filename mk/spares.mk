# inputs, each of which can be set on make's command line
SPARE_DATABASES ?= build
SPARE_STAGES ?= place cts grt route eco patch final
SPARE_REPORTS ?= $(CHECKS)/spares
COVER_GDS ?= build/bsa_top/final.gds
HANDOFF ?= build/handoff

.PHONY: check-spares check-spares-bad spare-maps slice-cover

# spares and the revision unit on every stage's database and on each final
# netlist; a missing database or netlist fails like any other miss
check-spares:
	@mkdir -p $(SPARE_REPORTS)
	@status=0; for level in $(LEVELS); do for stage in $(SPARE_STAGES) netlist; do \
		if [ $$stage = netlist ]; then input=NETLIST=$(SPARE_DATABASES)/$$level/final.v; \
		else input=ODB=$(SPARE_DATABASES)/$$level/$$stage.odb; fi; \
		report=$(SPARE_REPORTS)/$${level}_$$stage.txt; \
		env LEVEL=$$level $$input SLICE_VIEWS=$(SPARE_DATABASES)/bsa_slice/views \
			openroad -no_init -exit scripts/check_spares.tcl > $$report 2>&1; \
		grep -E "^spares " $$report || { tail -3 $$report; status=1; }; \
		grep -qE "^spares .*: PASS$$" $$report || status=1; \
	done; done; exit $$status

# a revision tie cell removed and a spare gate input cut, which the check must reject
check-spares-bad:
	@mkdir -p $(SPARE_REPORTS)
	! LEVEL=bsa_top ODB=$(SPARE_DATABASES)/bsa_top/final.odb CASE=tests/cases/spares_bad.tcl \
		openroad -no_init -exit scripts/check_spares.tcl > $(SPARE_REPORTS)/bad.txt 2>&1
	grep -E "^spares bsa_top .*: FAIL: .*untied spare input \(1: spare_00_nand2_0/B\).*missing revision cell \(1: u_revision.u_high_5\)" \
		$(SPARE_REPORTS)/bad.txt

# spare maps for the hand-off, from each level's final database; the
# databases are built first only when they are the build's own
spare-maps: $(if $(filter build,$(SPARE_DATABASES)),$(foreach level,$(LEVELS),build/$(level)/final.odb))
	@mkdir -p $(HANDOFF) $(SPARE_REPORTS)
	@for level in $(LEVELS); do \
		LEVEL=$$level ODB=$(SPARE_DATABASES)/$$level/final.odb MAP=$(HANDOFF)/$${level}_spares.csv \
			openroad -no_init -exit scripts/spare_map.tcl > $(SPARE_REPORTS)/$${level}_map.log 2>&1 \
			|| { tail -5 $(SPARE_REPORTS)/$${level}_map.log; exit 1; }; \
		grep -E "^$$level: " $(SPARE_REPORTS)/$${level}_map.log; \
	done

# share of each slice routing layer under the top's own wires, over all four placements
slice-cover:
	@mkdir -p $(SPARE_REPORTS)
	$(PYTHON_EXE) scripts/slice_cover.py $(COVER_GDS) > $(SPARE_REPORTS)/slice_cover.txt \
		|| { cat $(SPARE_REPORTS)/slice_cover.txt; exit 1; }
	@cat $(SPARE_REPORTS)/slice_cover.txt
