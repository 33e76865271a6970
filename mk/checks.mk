# inputs, each of which can be set on make's command line
CHECKS ?= build/checks
CHECK_STAGE ?= final
CHECK_DATABASES ?= build
FLAT_NETLIST ?= build/signoff/%/layout/final.v
FLAT_PARASITICS ?= build/signoff/%/parasitics
CLOCKS ?= propagated
TM2_GDS ?= build/bsa_top/final.gds
FLAT_TOP ?= bsa_top
TOP_DATABASE ?= $(CHECK_DATABASES)/bsa_top/$(CHECK_STAGE).odb
TOP_DESIGN ?= bsa_top
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: check-own check-own-bad check-flat-timing check-clock-report check-hold-buffers check-tm2-spacing \
	check-scan-shift check-utilization check-reset-x check-reset-x-bad check-reset-x-netlist

check-own: check-inputs check-flat-timing check-clock-report check-hold-buffers check-tm2-spacing check-scan-shift \
	check-utilization check-reset-x check-reset-x-netlist check-spares

# what the checks read, with each file's hash, so that a report names its run
check-inputs:
	@mkdir -p $(CHECKS)
	@{ echo "flat netlists and parasitics: sign-off runs bsa_slice and $(FLAT_TOP)"; \
		echo "top database: $(TOP_DATABASE); TopMetal2 GDS: $(TM2_GDS); RTL: design file of $(TOP_DESIGN)"; \
		sha256sum $(foreach level,bsa_slice $(FLAT_TOP),$(subst %,$(level),$(FLAT_NETLIST)) \
			$(wildcard $(subst %,$(level),$(FLAT_PARASITICS))/*.spef)) $(TOP_DATABASE) $(TM2_GDS); } > $(CHECKS)/inputs.txt
	@head -2 $(CHECKS)/inputs.txt

# the kit's cell models get 0.1 ns from clock to Q on every flop, because
# without it Icarus can let a flop further down the clock tree take its
# neighbour's new value
SIM_MODELS := $(CHECKS)/models/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

$(CHECKS)/models/sg13g2_stdcell.v: $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/' $< > $@

# netlist of a level's database at CHECK_STAGE: level, netlist, more settings
level_database = $(if $(filter bsa_top,$(1)),$(TOP_DATABASE),$(CHECK_DATABASES)/$(1)/$(CHECK_STAGE).odb)

define level_netlist
@mkdir -p $(dir $(2))
ODB=$(call level_database,$(1)) NETLIST=$(2) $(3) openroad -no_init -exit scripts/write_netlist.tcl > $(2:.v=.log) 2>&1 \
	|| (tail -5 $(2:.v=.log); exit 1)
endef

# icarus build and run, passing only on the bench's own PASS line: run, top, sources, plusargs
icarus = { iverilog -g2012 -o $(1).vvp -s $(2) $(3) > $(1).build.log 2>&1 || { grep -v "sorry: ifnone" $(1).build.log | tail; false; }; } \
	&& vvp -n $(1).vvp $(4) > $(1).log && { grep -vE "^unknown control output|first wrong bit" $(1).log | tail -16; } \
	&& grep -qE "^(RESET-X|SCAN) PASS" $(1).log

# flat timing across both levels, one sta session for each corner and mode
flat_inputs = CLOCKS=$(CLOCKS) SLICE_NETLIST=$(subst %,bsa_slice,$(FLAT_NETLIST)) TOP_NETLIST=$(subst %,$(FLAT_TOP),$(FLAT_NETLIST)) \
	SLICE_PARASITICS=$(subst %,bsa_slice,$(FLAT_PARASITICS)) TOP_PARASITICS=$(subst %,$(FLAT_TOP),$(FLAT_PARASITICS))

check-flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; for corner in slow typ fast; do for mode in func shift; do \
		$(flat_inputs) CORNER=$$corner MODE=$$mode REPORT=$(CHECKS)/flat_timing/$${mode}_$$corner.txt \
			sta -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E "^(note|Error|func|shift)" $(CHECKS)/flat_timing/$${mode}_$$corner.log; \
	done; done; exit $$status

check-clock-report:
	@mkdir -p $(CHECKS)/clock
	@status=0; for corner in slow fast; do \
		$(flat_inputs) CORNER=$$corner REPORT=$(CHECKS)/clock/core_clk_$$corner.txt \
			sta -no_init -exit scripts/clock_report.tcl > $(CHECKS)/clock/core_clk_$$corner.log 2>&1 || status=1; \
		grep -E "^(note|Error|$$corner )" $(CHECKS)/clock/core_clk_$$corner.log; \
	done; exit $$status

check-hold-buffers:
	@status=0; for level in bsa_slice bsa_top; do \
		LEVEL=$$level ODB=$$([ $$level = bsa_top ] && echo $(TOP_DATABASE) || echo $(CHECK_DATABASES)/$$level/$(CHECK_STAGE).odb) openroad -no_init -exit scripts/check_hold_buffers.tcl 2>&1 \
			| grep -E "^$$level|ERROR|Error" || status=1; \
	done; exit $$status

check-tm2-spacing:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_GDS)

check-utilization:
	tclsh scripts/check_utilization.tcl bsa_slice build/bsa_slice/reports/place_utilization.txt \
		bsa_top build/bsa_top/reports/place_utilization.txt

# scan shift through every chain: chains traced from the netlist, then shifted
check-scan-shift: $(CHECKS)/models/sg13g2_stdcell.v
	$(call level_netlist,bsa_slice,$(CHECKS)/scan/bsa_slice.v)
	$(call level_netlist,bsa_top,$(CHECKS)/scan/bsa_top.v)
	python3 scripts/scan_chains.py --top bsa_slice --lengths $(CHECKS)/scan/bsa_slice.hex $(CHECKS)/scan/bsa_slice.v
	@$(call icarus,$(CHECKS)/scan/bsa_slice_shift,bsa_scan_tb,-DSLICE $(SIM_MODELS) $(CHECKS)/scan/bsa_slice.v tests/scan/bsa_scan_tb.v,+lengths=$(CHECKS)/scan/bsa_slice.hex)
	python3 scripts/scan_chains.py --top bsa_top --lengths $(CHECKS)/scan/bsa_top.hex $(CHECKS)/scan/bsa_top.v $(CHECKS)/scan/bsa_slice.v
	@$(call icarus,$(CHECKS)/scan/bsa_top_shift,bsa_scan_tb,$(SIM_MODELS) $(CHECKS)/scan/bsa_top.v $(CHECKS)/scan/bsa_slice.v tests/scan/bsa_scan_tb.v,+lengths=$(CHECKS)/scan/bsa_top.hex)

# four-state reset: no control output unknown after both resets
check-reset-x: $(CHECKS)/models/sg13g2_stdcell.v
	@mkdir -p $(CHECKS)/reset_x
	@$(call icarus,$(CHECKS)/reset_x/rtl,bsa_reset_x_tb,$(call rtl,$(TOP_DESIGN)) $(SIM_MODELS) tests/reset_x/bsa_reset_x_tb.v)

# the same without either reset, where the bench must see unknown outputs
check-reset-x-bad: $(CHECKS)/models/sg13g2_stdcell.v
	@mkdir -p $(CHECKS)/reset_x
	@! ( $(call icarus,$(CHECKS)/reset_x/no_reset,bsa_reset_x_tb,-DNO_RESET $(call rtl,$(TOP_DESIGN)) $(SIM_MODELS) tests/reset_x/bsa_reset_x_tb.v) )
	grep -E "^RESET-X FAIL" $(CHECKS)/reset_x/no_reset.log

check-reset-x-netlist: $(CHECKS)/models/sg13g2_stdcell.v
	$(call level_netlist,bsa_slice,$(CHECKS)/reset_x/bsa_slice.v)
	$(call level_netlist,bsa_top,$(CHECKS)/reset_x/bsa_top.v)
	@$(call icarus,$(CHECKS)/reset_x/netlist,bsa_reset_x_tb,$(SIM_MODELS) $(CHECKS)/reset_x/bsa_top.v $(CHECKS)/reset_x/bsa_slice.v tests/reset_x/bsa_reset_x_tb.v)

# every check once on a bad input, which it must reject
check-own-bad: $(CHECKS)/models/sg13g2_stdcell.v check-reset-x-bad check-spares-bad
	@mkdir -p $(CHECKS)/bad
	! $(flat_inputs) CORNER=slow MODE=func CASE=tests/cases/flat_timing_bad.tcl REPORT=$(CHECKS)/bad/flat_timing.txt \
		sta -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/bad/flat_timing.log 2>&1
	grep -E "^func  slow setup .*FAIL" $(CHECKS)/bad/flat_timing.log
	! $(flat_inputs) CORNER=slow MODE=func PARASITICS_CASE=tests/cases/flat_parasitics_bad.tcl REPORT=$(CHECKS)/bad/flat_parasitics.txt \
		sta -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/bad/flat_parasitics.log 2>&1
	grep -E "^parasitics: .* [1-9][0-9]* partially unannotated" $(CHECKS)/bad/flat_parasitics.log
	! $(flat_inputs) CORNER=slow CASE=tests/cases/clock_report_bad.tcl REPORT=$(CHECKS)/bad/clock_report.txt \
		sta -no_init -exit scripts/clock_report.tcl > $(CHECKS)/bad/clock_report.log 2>&1
	grep -E "^slow .*FAIL" $(CHECKS)/bad/clock_report.log
	! LEVEL=bsa_slice ODB=$(CHECK_DATABASES)/bsa_slice/$(CHECK_STAGE).odb CASE=tests/cases/hold_buffers_bad.tcl \
		openroad -no_init -exit scripts/check_hold_buffers.tcl > $(CHECKS)/bad/hold_buffers.log 2>&1
	grep -E "^bsa_slice .*FAIL" $(CHECKS)/bad/hold_buffers.log
	! LEVEL=bsa_slice ODB=$(CHECK_DATABASES)/bsa_slice/$(CHECK_STAGE).odb CASE=tests/cases/hold_buffers_patch_bad.tcl \
		openroad -no_init -exit scripts/check_hold_buffers.tcl > $(CHECKS)/bad/hold_buffers_patch.log 2>&1
	grep -E "^bsa_slice .*FAIL" $(CHECKS)/bad/hold_buffers_patch.log
	$(PYTHON_EXE) tests/cases/tm2_spacing_bad.py $(CHECKS)/bad/tm2_spacing.gds
	! $(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECKS)/bad/tm2_spacing.gds > $(CHECKS)/bad/tm2_spacing.log 2>&1
	grep -B1 -E "^TM2.bR misses 1, FAIL" $(CHECKS)/bad/tm2_spacing.log
	! tclsh scripts/check_utilization.tcl bsa_slice tests/cases/utilization_bad.txt > $(CHECKS)/bad/utilization.log 2>&1
	grep -E "^bsa_slice .*FAIL" $(CHECKS)/bad/utilization.log
	$(call level_netlist,bsa_slice,$(CHECKS)/bad/bsa_slice_scan.v,CASE=tests/cases/scan_bad.tcl)
	python3 scripts/scan_chains.py --top bsa_slice --lengths $(CHECKS)/bad/bsa_slice_scan.hex $(CHECKS)/bad/bsa_slice_scan.v
	@! ( $(call icarus,$(CHECKS)/bad/scan_shift,bsa_scan_tb,-DSLICE $(SIM_MODELS) $(CHECKS)/bad/bsa_slice_scan.v tests/scan/bsa_scan_tb.v,+lengths=$(CHECKS)/bad/bsa_slice_scan.hex) )
	grep -E "^SCAN FAIL" $(CHECKS)/bad/scan_shift.log
	@echo "every bad input was rejected"
