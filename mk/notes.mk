# inputs, each of which can be set on make's command line
NOTES ?= build/notes
NOTES_THREADS ?= 4
PIN_TABLES ?= doc
PIN_DATABASES ?= build
PIN_SLICE_LIBERTY ?= build/bsa_slice/views/bsa_slice_slow.lib
DENSITY_GDS ?= build/bsa_top/final.gds
DENSITY_TOP ?= bsa_top
TOP_RUN ?=
SLICE_RUN ?=

.PHONY: pin-tables pin-tables-bad density-probe density-probe-bad

# pin tables of both levels for the integration notes, from the routed
# databases and the functional constraints
pin-tables:
	@mkdir -p $(NOTES) $(PIN_TABLES)
	LEVEL=bsa_slice ODB=$(PIN_DATABASES)/bsa_slice/final.odb SDC=constraints/bsa_slice_func.sdc LIBERTY= RUN=$(SLICE_RUN) \
		TABLE=$(PIN_TABLES)/pins_bsa_slice.rst openroad -no_init -exit scripts/pin_table.tcl > $(NOTES)/pins_bsa_slice.log 2>&1 \
		|| (tail -5 $(NOTES)/pins_bsa_slice.log; exit 1)
	LEVEL=bsa_top ODB=$(PIN_DATABASES)/bsa_top/final.odb SDC=constraints/bsa_top_func.sdc LIBERTY=$(PIN_SLICE_LIBERTY) RUN=$(TOP_RUN) \
		TABLE=$(PIN_TABLES)/pins_bsa_top.rst openroad -no_init -exit scripts/pin_table.tcl > $(NOTES)/pins_bsa_top.log 2>&1 \
		|| (tail -5 $(NOTES)/pins_bsa_top.log; exit 1)
	@grep -h "^pin_table:" $(NOTES)/pins_bsa_slice.log $(NOTES)/pins_bsa_top.log

# constraints with the clock and nothing else, so that no port has a clock
# and the table must not be written
pin-tables-bad:
	@mkdir -p $(NOTES)/bad
	rm -f $(NOTES)/bad/pins_bsa_slice.rst
	echo "create_clock -name core_clk -period 7.353 [get_ports core_clk]" > $(NOTES)/bad/clock_only.sdc
	! LEVEL=bsa_slice ODB=$(PIN_DATABASES)/bsa_slice/final.odb SDC=$(NOTES)/bad/clock_only.sdc LIBERTY= \
		TABLE=$(NOTES)/bad/pins_bsa_slice.rst openroad -no_init -exit scripts/pin_table.tcl > $(NOTES)/bad/pins_bsa_slice.log 2>&1
	grep -E "^Error: no clock reaches port" $(NOTES)/bad/pins_bsa_slice.log
	test ! -e $(NOTES)/bad/pins_bsa_slice.rst

# the kit's density deck on the unfilled top, for the chip's fill
density-probe:
	python3 scripts/density_probe.py $(DENSITY_GDS) --top $(DENSITY_TOP) --out $(NOTES)/density \
		--threads $(NOTES_THREADS) --run "$(TOP_RUN)"

# a top cell that the stream does not hold
density-probe-bad:
	@mkdir -p $(NOTES)/bad
	! python3 scripts/density_probe.py $(DENSITY_GDS) --top bsa_none --out $(NOTES)/bad/density \
		--threads $(NOTES_THREADS) > $(NOTES)/bad/density.log 2>&1
	grep -E "^Error: " $(NOTES)/bad/density.log

# the kit's antenna deck made stricter, so that a diode counts only where it
# joins the net below the layer checked; the deck is written at run time
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= build/bsa_top/final.gds
ANTENNA_TOP ?= bsa_top

.PHONY: antenna-probe antenna-probe-bad

antenna-probe:
	@mkdir -p $(NOTES)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(NOTES)/antenna/strict.drc
	grep -q '"d" => diode' $(NOTES)/antenna/strict.drc
	klayout -b -r $(NOTES)/antenna/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOP) -rd threads=$(NOTES_THREADS) \
		-rd report=$(abspath $(NOTES))/antenna/$(ANTENNA_TOP).lyrdb > $(NOTES)/antenna/run_$(ANTENNA_TOP).log 2>&1 \
		|| (tail -5 $(NOTES)/antenna/run_$(ANTENNA_TOP).log; exit 1)
	python3 scripts/antenna_probe.py $(NOTES)/antenna/$(ANTENNA_TOP).lyrdb | tee $(NOTES)/antenna/summary_$(ANTENNA_TOP).txt

# a file that is no marker database
antenna-probe-bad:
	@mkdir -p $(NOTES)/bad
	! python3 scripts/antenna_probe.py Makefile > $(NOTES)/bad/antenna.log 2>&1
	grep -E "^Error: " $(NOTES)/bad/antenna.log
