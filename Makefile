SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS := 6
export THREADS
export TMPDIR := /tmp

LEVELS := bsa_slice bsa_top
TIME := /usr/bin/time -f "%e s, %M kB"
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
IMAGE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	$(abspath build/bsa_slice/views/bsa_slice.lef)

.PHONY: all synth place check-floorplan check-floorplan-bad clean FORCE \
	$(foreach level,$(LEVELS),$(foreach stage,synth floorplan scan pdn place,$(level)-$(stage))) bsa_slice-views
FORCE:

all: place
synth: $(foreach level,$(LEVELS),$(level)-synth)
place: $(foreach level,$(LEVELS),$(level)-place)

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
LEVEL=$(1) $(4) $(TIME) -o build/$(1)/logs/$(3).time openroad -no_init -exit $(2) > build/$(1)/logs/$(3).log 2>&1 \
	|| (tail -20 build/$(1)/logs/$(3).log; exit 1)
@echo "$(1) $(3): $$(cat build/$(1)/logs/$(3).time)"
endef

# stages of one level: its name, then the stamp and view that its floorplan
# needs from the level below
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
	$$(call stamp,$$@,build/$(1)/synth.hash $(2) flow/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1)_func.sdc)

build/$(1)/floorplan.odb: build/$(1)/floorplan.hash build/$(1)/synth.v $(3)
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
	$$(call stamp,$$@,build/$(1)/pdn.hash flow/setup.tcl flow/place.tcl)

build/$(1)/place.odb: build/$(1)/place.hash build/$(1)/pdn.odb
	$$(call openroad,$(1),flow/place.tcl,place)
	@cat build/$(1)/reports/place_utilization.txt
	@grep -E "^(wns|tns)" build/$(1)/reports/place_timing.txt

build/$(1)/place.png: build/$(1)/place.odb flow/image.py
	klayout -zz -r flow/image.py -rd source=build/$(1)/place.def -rd target=$$@ -rd lefs="$$(IMAGE_LEFS)"
endef

$(eval $(call level,bsa_slice))
$(eval $(call level,bsa_top,build/bsa_slice/views.hash,build/bsa_slice/views/bsa_slice.lef))

# slice abstract for the top: LEF once, Liberty one corner per session
bsa_slice-views: build/bsa_slice/views/bsa_slice.lef

build/bsa_slice/views.hash: build/bsa_slice/place.hash FORCE
	$(call stamp,$@,build/bsa_slice/place.hash flow/setup.tcl flow/views.tcl)

build/bsa_slice/views/bsa_slice.lef: build/bsa_slice/views.hash build/bsa_slice/place.odb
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
	$(MAKE) check-reset-x check-reset-x-bad
	@echo "ci: 9 passed, 0 failed"

include mk/checks.mk
