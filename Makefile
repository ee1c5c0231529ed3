SHELL := /bin/bash
FLOW_BUILD ?= build/flow
RTL_PACKAGES := rtl/bte_pkg.sv $(filter-out rtl/bte_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
export FLOW_BUILD RTL_FILES

OPENROAD := openroad -no_init -exit
PYTHON_EXE ?= python3
MEASURE = /usr/bin/time -f '$(1) %e s %M kB' -a -o $(FLOW_BUILD)/stage_times.txt
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/rc.tcl flow/extract.tcl flow/bte_flow.sdc flow/bte_interface.sdc

PICTURE_STAGE ?= final

.PHONY: antenna handoff handoff-selftest check-antenna-gds check-antenna-gds-selftest check-taps picture synth floorplan scan pdn place detail cts route eco final clock-report gds signoff flow-ci check-floorplan check-floorplan-selftest check-power-sources check-power-sources-selftest own-checks own-selftests model-test ci clean

# FLOW STAGES
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
detail: $(FLOW_BUILD)/detail.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
antenna: $(FLOW_BUILD)/antenna.odb
final: $(FLOW_BUILD)/final.odb
clock-report: $(FLOW_BUILD)/final_sram_skew.txt
gds: $(FLOW_BUILD)/final.gds

# CI runs the flow through global placement, then holds the result to the floorplan and scan plan.
flow-ci: place check-floorplan

$(FLOW_BUILD)/synth.v: $(RTL_FILES) flow/synth.tcl flow/settings.tcl
	mkdir -p $(FLOW_BUILD)
	$(call MEASURE,synth) yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl > /dev/null || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/pin_order.csv $(FLOW_COMMON)
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb flow/place.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/detail.odb: $(FLOW_BUILD)/place.odb flow/detail.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/detail.odb flow/cts.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb flow/eco.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/%.odb:
	$(call MEASURE,$*) $(OPENROAD) flow/$*.tcl > $(FLOW_BUILD)/$*.log 2>&1 || { tail -30 $(FLOW_BUILD)/$*.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/stage_times.txt

# ANTENNA ECO
# The ECO's database is written as GDS and read by the strict antenna deck (check-antenna-gds below); its markers'
# centres go to flow/antenna.tcl, which puts diodes on the flagged cells' input nets and routes them. Markers are
# the stage's input, not a failure; a deck or report that can't be read stops the flow.
$(FLOW_BUILD)/eco.gds: $(FLOW_BUILD)/eco.odb flow/gds.py
	echo "read_db $(FLOW_BUILD)/eco.odb; write_def $(FLOW_BUILD)/eco.def" > $(FLOW_BUILD)/eco_def.tcl
	$(OPENROAD) $(FLOW_BUILD)/eco_def.tcl > $(FLOW_BUILD)/eco_def.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco_def.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/eco.def $@ bte > $(FLOW_BUILD)/eco_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco_gds.log; exit 1; }

$(FLOW_BUILD)/eco_antenna_markers.txt: $(FLOW_BUILD)/eco.gds tests/check_antenna_gds.py
	$(call MEASURE,eco_antenna_deck) $(MAKE) --no-print-directory eco-antenna-deck
	python3 tests/check_antenna_gds.py $(FLOW_BUILD)/eco_antenna/antenna.lyrdb $(FLOW_BUILD)/eco_antenna/klayout.log $@.tmp \
	  > $(FLOW_BUILD)/eco_antenna/check.txt; test $$? -le 1
	head -8 $(FLOW_BUILD)/eco_antenna/check.txt
	mv $@.tmp $@

.PHONY: eco-antenna-deck
eco-antenna-deck:
	$(call strict_antenna_deck,$(FLOW_BUILD)/eco.gds,$(FLOW_BUILD)/eco_antenna)

$(FLOW_BUILD)/antenna.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_antenna_markers.txt flow/antenna.tcl $(FLOW_COMMON)
	$(call MEASURE,antenna) $(OPENROAD) flow/antenna.tcl > $(FLOW_BUILD)/antenna.log 2>&1 || { tail -30 $(FLOW_BUILD)/antenna.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/stage_times.txt

# FINISHING
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/antenna.odb flow/finish.tcl $(FLOW_COMMON)
	$(call MEASURE,finish) $(OPENROAD) flow/finish.tcl > $(FLOW_BUILD)/finish.log 2>&1 || { tail -30 $(FLOW_BUILD)/finish.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/stage_times.txt
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final_pg.v: $(FLOW_BUILD)/final.odb ;

$(FLOW_BUILD)/final_sram_skew.txt: $(FLOW_BUILD)/final.odb flow/clock_report.tcl $(FLOW_COMMON)
	$(call MEASURE,clock_report) $(OPENROAD) flow/clock_report.tcl > $(FLOW_BUILD)/clock_report.log 2>&1 || { tail -30 $(FLOW_BUILD)/clock_report.log; exit 1; }
	@cat $(FLOW_BUILD)/final_sram_skew.txt

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds.py
	$(call MEASURE,gds) $(PYTHON_EXE) flow/gds.py $< $@ bte > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/gds.log

# HAND-OFF VIEWS
# GDS, abstract LEF, for each corner the interface constraints and a timing model (each in a session of that corner
# alone), parasitics, the netlists with and without supplies, the mode SDC, the UPF of the flat netlist (read back
# against it) and the pin order, all from the finished run in FLOW_BUILD, and a manifest. The parasitics are the clock report's extraction of the same layout.
HANDOFF_DIR ?= build/handoff
handoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final_sram_skew.txt flow/handoff.tcl flow/handoff_constraints.tcl
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff.tcl > $(FLOW_BUILD)/handoff_views.log 2>&1 || { tail -20 $(FLOW_BUILD)/handoff_views.log; exit 1; }
	cp $(FLOW_BUILD)/final.spef $(HANDOFF_DIR)/bte.spef
	for corner in slow fast; do \
	  cp $(FLOW_BUILD)/final_$$corner.spef $(HANDOFF_DIR)/bte_$$corner.spef || exit 1; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff_constraints.tcl > $(FLOW_BUILD)/handoff_constraints_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/handoff_constraints_$$corner.log; exit 1; }; \
	  grep -v '^set_driving_cell' $(HANDOFF_DIR)/bte_interface_$$corner.sdc > $(FLOW_BUILD)/handoff_interface_$${corner}_nodrive.sdc || exit 1; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff.tcl > $(FLOW_BUILD)/handoff_liberty_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/handoff_liberty_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/bte.gds
	cp $(FLOW_BUILD)/final.v $(HANDOFF_DIR)/bte.v
	cp $(FLOW_BUILD)/final_pg.v $(HANDOFF_DIR)/bte_pg.v
	cp flow/bte_func.sdc flow/bte_sleep.sdc flow/bte_shift.sdc flow/pin_order.csv $(HANDOFF_DIR)/
	python3 flow/handoff_upf.py flow/bte.upf $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.supplies $(HANDOFF_DIR)/bte.upf
	python3 tests/check_upf.py $(HANDOFF_DIR)/bte.upf $(HANDOFF_DIR)/bte.v $(FLOW_BUILD)/final.supplies
	python3 tests/check_abstract.py $(HANDOFF_DIR)/bte.lef $(HANDOFF_DIR)/bte.v flow/pin_order.csv signoff/bte.common.toml
	$(MAKE) handoff-selftest HANDOFF_DIR=$(HANDOFF_DIR)
	HANDOFF_RELEASE="$(HANDOFF_RELEASE)" python3 flow/handoff_manifest.py $(HANDOFF_DIR) $(FLOW_BUILD)
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# The abstract check must fail on a copy without VDD_SW, on one with two south pins swapped, on one with VSS as a
# power pin, and on the abstract writer's own supply pins, which are whole straps rather than taps.
handoff-selftest:
	mkdir -p $(FLOW_BUILD)/selftest
	awk '/^  PIN VDD_SW$$/, /^  END VDD_SW$$/ { next } { print }' $(HANDOFF_DIR)/bte.lef > $(FLOW_BUILD)/selftest/abstract_no_vdd_sw.lef
	! python3 tests/check_abstract.py $(FLOW_BUILD)/selftest/abstract_no_vdd_sw.lef $(HANDOFF_DIR)/bte.v flow/pin_order.csv > $(FLOW_BUILD)/selftest/abstract_no_vdd_sw.log
	grep -q '^FAIL supply pin VDD_SW: missing' $(FLOW_BUILD)/selftest/abstract_no_vdd_sw.log
	sed -e 's/in_data\[0\]$$/in_data[swap]/' -e 's/in_data\[1\]$$/in_data[0]/' -e 's/in_data\[swap\]$$/in_data[1]/' \
	  $(HANDOFF_DIR)/bte.lef > $(FLOW_BUILD)/selftest/abstract_swapped.lef
	! python3 tests/check_abstract.py $(FLOW_BUILD)/selftest/abstract_swapped.lef $(HANDOFF_DIR)/bte.v flow/pin_order.csv > $(FLOW_BUILD)/selftest/abstract_swapped.log
	grep -q '^FAIL pin order on the south edge: in_data\[1\] at .* comes before in_data\[0\]' $(FLOW_BUILD)/selftest/abstract_swapped.log
	awk '/^  PIN VSS$$/ { inside = 1 } inside && /USE GROUND/ { sub(/GROUND/, "POWER") } /^  END VSS$$/ { inside = 0 } { print }' \
	  $(HANDOFF_DIR)/bte.lef > $(FLOW_BUILD)/selftest/abstract_vss_power.lef
	! python3 tests/check_abstract.py $(FLOW_BUILD)/selftest/abstract_vss_power.lef $(HANDOFF_DIR)/bte.v flow/pin_order.csv > $(FLOW_BUILD)/selftest/abstract_vss_power.log
	grep -q '^FAIL supply pin VSS: USE POWER, not GROUND' $(FLOW_BUILD)/selftest/abstract_vss_power.log
	! python3 tests/check_abstract.py $(FLOW_BUILD)/handoff_abstract.lef $(HANDOFF_DIR)/bte.v flow/pin_order.csv > $(FLOW_BUILD)/selftest/abstract_straps.log
	grep -q '^FAIL supply pin VDD: TopMetal1 shape .* holds no tap' $(FLOW_BUILD)/selftest/abstract_straps.log
	@echo "handoff-selftest: all four broken abstracts failed as they must"

# FLOORPLAN CHECK
check-floorplan: $(FLOW_BUILD)/place.odb
	$(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/check_floorplan.log | grep -v '^PASS'; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on a swapped south pin pair, on an upper burst buffer turned to MX, and on an always-on
# region that ends on a VDD rail.
check-floorplan-selftest: $(FLOW_BUILD)/place.odb
	mkdir -p $(FLOW_BUILD)/selftest
	awk -F, 'NR == 3 { held = $$0; next } { print } NR == 4 { print held }' flow/pin_order.csv > $(FLOW_BUILD)/selftest/pin_order_swapped.csv
	! CHECK_PIN_ORDER=$(FLOW_BUILD)/selftest/pin_order_swapped.csv $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_BUILD)/selftest/swapped.log 2>&1
	grep -q '^FAIL south pins in the order of the pin-order file' $(FLOW_BUILD)/selftest/swapped.log
	$(OPENROAD) tests/cases/mirror_sram.tcl > $(FLOW_BUILD)/selftest/mirror.log 2>&1
	! CHECK_DB=$(FLOW_BUILD)/selftest/mirrored.odb $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_BUILD)/selftest/mirrored.log 2>&1
	grep -q '^FAIL buffer column 0: .* MX below .* R0' $(FLOW_BUILD)/selftest/mirrored.log
	$(OPENROAD) tests/cases/odd_boundary.tcl > $(FLOW_BUILD)/selftest/odd_boundary_make.log 2>&1
	! CHECK_DB=$(FLOW_BUILD)/selftest/odd_boundary.odb $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_BUILD)/selftest/odd_boundary.log 2>&1
	grep -q '^FAIL region always_on edge at y .* on a VSS rail (row above is MX)' $(FLOW_BUILD)/selftest/odd_boundary.log
	@echo "check-floorplan-selftest: all three broken inputs failed as they must"

# POWER SOURCES
# The sign-off configuration's taps must be the ones the power-grid stage wrote; the self-test moves one tap.
check-power-sources: $(FLOW_BUILD)/pdn.odb
	python3 tests/check_power_sources.py signoff/bte.common.toml $(FLOW_BUILD)/power_sources.toml

check-power-sources-selftest: $(FLOW_BUILD)/pdn.odb
	mkdir -p $(FLOW_BUILD)/selftest
	awk '/^sources.VDD = / { sub(/, [0-9.]+\]/, ", 1.000]") } { print }' $(FLOW_BUILD)/power_sources.toml > $(FLOW_BUILD)/selftest/power_sources_moved.toml
	! python3 tests/check_power_sources.py signoff/bte.common.toml $(FLOW_BUILD)/selftest/power_sources_moved.toml > $(FLOW_BUILD)/selftest/power_sources.log
	grep -q '^FAIL VDD:' $(FLOW_BUILD)/selftest/power_sources.log
	@echo "check-power-sources-selftest: a moved tap failed as it must"

# SUPPLY TAPS
# Each tap's current from sign-off's IR-drop report against the TopVia2 cuts that its port in the abstract admits.
# The self-test gives the taps ports of the strap's width, which admit one cut each and hold only part of the nodes
# that sign-off feeds, and must fail.
TAP_REPORT ?= $(SIGNOFF_OUT)/bte
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
check-taps: $(FLOW_BUILD)/final.odb
	mkdir -p $(FLOW_BUILD)/selftest
	HANDOFF_DIR=$(FLOW_BUILD)/selftest $(OPENROAD) flow/handoff.tcl > $(FLOW_BUILD)/check_taps_abstract.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/check_taps_abstract.log; exit 1; }
	python3 tests/check_taps.py $(FLOW_BUILD)/selftest/bte.lef $(TECH_LEF) signoff/bte.common.toml signoff/bte.limits.toml \
	  $(TAP_REPORT) | tee $(FLOW_BUILD)/check_taps.log; test $${PIPESTATUS[0]} -eq 0
	awk '/^  PIN (VDD|VDD_SW|VSS)$$/ { supply = 1 } supply && /^ *RECT / { $$2 += 1.85; $$3 += 1.85; $$4 -= 1.85; $$5 -= 1.85 } /^  END (VDD|VDD_SW|VSS)$$/ { supply = 0 } { print }' \
	  $(FLOW_BUILD)/selftest/bte.lef > $(FLOW_BUILD)/selftest/abstract_strap_taps.lef
	! python3 tests/check_taps.py $(FLOW_BUILD)/selftest/abstract_strap_taps.lef $(TECH_LEF) signoff/bte.common.toml \
	  signoff/bte.limits.toml $(TAP_REPORT) > $(FLOW_BUILD)/selftest/taps_one_cut.log
	grep -q '^FAIL taps: VDD: .* mA through the taps, but' $(FLOW_BUILD)/selftest/taps_one_cut.log
	@echo "check-taps: taps with the strap's width failed as they must"

# LAYOUT PICTURE
# The README's picture comes from this target, on the database that PICTURE_STAGE names.
picture: $(FLOW_BUILD)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) PICTURE=doc/layout.png $(OPENROAD) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -5 $(FLOW_BUILD)/picture.log; exit 1; }

# FLOORPLAN PICTURE
# save_image draws highlights and labels only in a GUI session, so this target runs one, offscreen.
.PHONY: floorplan-picture
floorplan-picture: $(FLOW_BUILD)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) PICTURE=doc/floorplan.png $(OPENROAD) -gui flow/floorplan_picture.tcl > $(FLOW_BUILD)/floorplan_picture.log 2>&1 || { tail -5 $(FLOW_BUILD)/floorplan_picture.log; exit 1; }

# OWN CHECKS
# Targets that the sign-off command does not measure, run on a netlist of the flow. The SRAM clock skew report of
# the finished layout lies beside final.v; for an earlier netlist, the clock tree stage's report is checked if it exists.
NETLIST ?= $(FLOW_BUILD)/place.v
SRAM_SKEW_REPORT = $(if $(filter %final.v,$(NETLIST)),$(dir $(NETLIST))final_sram_skew.txt,$(wildcard $(dir $(NETLIST))cts_sram_skew.txt))
own-checks: $(NETLIST)
	python3 tests/check_isolation.py $(NETLIST) $(NETLIST:.v=.supplies)
	tests/xsim_reset/run.sh $(NETLIST)
	tests/xsim_power/run.sh $(NETLIST)
	tests/scan_shift/run.sh $(NETLIST)
	$(if $(SRAM_SKEW_REPORT),python3 tests/check_sram_skew.py $(SRAM_SKEW_REPORT),echo "SRAM clock skew not checked: no clock tree report beside $(NETLIST)")

own-selftests: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/place.v
	tests/run_selftests.sh $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/place.v

model-test:
	python3 tests/test_model.py

# ANTENNAS IN THE GDS
# The kit's antenna deck, changed at run time so that a diffusion or a diode protects a gate only on the layers on
# which it is already joined to that gate, reads the GDS with the metal and gates inside the SRAMs, which the
# database's antenna check does not see. Each of the three changes must take, or the target stops. The deck's copy
# lies in the build folder. tests/check_antenna_gds.py fails on any marker, and on a report that lacks a rule of the
# deck. A run of the whole block takes over half an hour.
# check-antenna-gds-selftest strips the SRAM diodes (cells sram_diode_*, flow/open.tcl) from the GDS and must fail.
ANTENNA_GDS ?= $(FLOW_BUILD)/final.gds
ANTENNA_OUT ?= $(FLOW_BUILD)/antenna
ANTENNA_THREADS ?= 8
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# $(1) GDS, $(2) output folder. The deck reads a relative report path from the GDS's folder, so both paths are made absolute.
define strict_antenna_deck
	rm -rf $(2) && mkdir -p $(2)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(2)/strict.drc
	grep -q "put('has_diode', 0)" $(2)/strict.drc
	grep -q '{ "d" => diode, var => eval' $(2)/strict.drc
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $(2)/strict.drc
	klayout -b -r $(2)/strict.drc -rd input=$(abspath $(1)) -rd topcell=bte -rd report=$(abspath $(2))/antenna.lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(2)/klayout.log 2>&1 || { tail -20 $(2)/klayout.log; exit 1; }
endef

check-antenna-gds: $(ANTENNA_GDS)
	$(call strict_antenna_deck,$(ANTENNA_GDS),$(ANTENNA_OUT))
	python3 tests/check_antenna_gds.py $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/klayout.log | tee $(ANTENNA_OUT)/check.txt; \
	  test $${PIPESTATUS[0]} -eq 0

check-antenna-gds-selftest: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def
	mkdir -p $(FLOW_BUILD)/selftest
	$(PYTHON_EXE) tests/strip_sram_diodes.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/selftest/no_sram_diodes.gds
	! $(MAKE) check-antenna-gds ANTENNA_GDS=$(FLOW_BUILD)/selftest/no_sram_diodes.gds ANTENNA_OUT=$(FLOW_BUILD)/selftest/antenna
	grep -q '^FAIL [0-9]* antenna markers in the GDS' $(FLOW_BUILD)/selftest/antenna/check.txt
	@echo "check-antenna-gds-selftest: the GDS without its SRAM diodes failed as it must"

# CONTINUOUS INTEGRATION
SIGNOFF_OUT := build/signoff
ci: model-test
	signoff run signoff/bte.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function
	$(MAKE) flow-ci
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-power-sources check-power-sources-selftest
	signoff run signoff/bte.toml --early $(FLOW_BUILD)/place.odb --out $(SIGNOFF_OUT)/ci-early
	python3 tests/check_isolation.py $(FLOW_BUILD)/place.v $(FLOW_BUILD)/place.supplies
	tests/xsim_reset/run.sh $(FLOW_BUILD)/synth.v
	$(MAKE) own-selftests
	$(MAKE) saturation

# COUNTER SATURATION
# The saturation run of WEAK and BURSTS presets a counter through a wrapper of the testbench that writes its
# register, since 65,535 records take millions of cycles. It reaches inside the design, so it runs on the RTL alone.
KIT_MODELS := $(addprefix -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SATURATION := build/saturation
.PHONY: saturation signoff-design stage-digests
saturation:
	mkdir -p $(SATURATION)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module bte_weak_saturation_tb --timescale 1ns/1ps \
	  -DFUNCTIONAL -Itb --Mdir $(SATURATION)/obj -o bench tb/bte_tb_pkg.sv tb/bte_tb.sv tb/unit/bte_weak_saturation_tb.sv \
	  $(RTL_FILES) $(KIT_MODELS) > $(SATURATION)/build.log 2>&1 || { tail -20 $(SATURATION)/build.log; exit 1; }
	$(SATURATION)/obj/bench +test=weak_saturation +period_ns=8.695 > $(SATURATION)/run.log 2>&1; \
	  grep -E 'WEAK|BENCH' $(SATURATION)/run.log | tail -8; grep -q '^BENCH PASS' $(SATURATION)/run.log

# SIGN-OFF
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, the figures that later runs are held to, and RUN names the run in
# the hand-off manifests. The own checks on the final netlist and the hand-off views of the same layout follow even
# when the sign-off command fails, and any of the three failures fails the target.
SIGNOFF_FLAGS ?=
RUN ?= unnamed
RELEASE ?= 1.3
signoff-design:
	$(MAKE) FLOW_BUILD=build/flow check-power-sources
	signoff run signoff/bte.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bte; verdict=$$?; \
	  $(MAKE) FLOW_BUILD=build/flow check-taps; taps=$$?; \
	  $(MAKE) FLOW_BUILD=build/flow own-checks NETLIST=build/flow/final.v; own=$$?; \
	  $(MAKE) FLOW_BUILD=build/flow check-antenna-gds; antennas=$$?; \
	  $(MAKE) FLOW_BUILD=build/flow HANDOFF_DIR=build/handoff HANDOFF_RELEASE="$(RELEASE), run $(RUN)" handoff; views=$$?; \
	  echo "release $(RELEASE): sign-off $$verdict, taps $$taps, own checks $$own, GDS antennas $$antennas, views $$views"; \
	  test $$verdict -eq 0 -a $$taps -eq 0 -a $$own -eq 0 -a $$antennas -eq 0 -a $$views -eq 0

# Every stage is rebuilt from an empty build folder, then signed off.
signoff:
	rm -rf build/flow build/handoff
	$(MAKE) FLOW_BUILD=build/flow gds clock-report
	$(MAKE) FLOW_BUILD=build/flow stage-digests
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) signoff-design

# Digests of every stage's database and of a DEF written from it, so that a rebuild can be compared with a run.
DIGEST_STAGES ?= floorplan scan pdn place detail cts route eco antenna final
stage-digests:
	for stage in $(DIGEST_STAGES); do \
	  echo "read_db $(FLOW_BUILD)/$$stage.odb; write_def $(FLOW_BUILD)/digest_$$stage.def" > $(FLOW_BUILD)/digest_$$stage.tcl; \
	done
	printf '%s\n' $(DIGEST_STAGES) | \
	  xargs -P 4 -I STAGE sh -c '$(OPENROAD) $(FLOW_BUILD)/digest_STAGE.tcl > $(FLOW_BUILD)/digest_STAGE.log 2>&1 || { tail -5 $(FLOW_BUILD)/digest_STAGE.log; exit 1; }'
	cd $(FLOW_BUILD) && for stage in $(DIGEST_STAGES); do \
	  echo "$$stage odb $$(sha256sum < $$stage.odb | cut -c1-16) def $$(sha256sum < digest_$$stage.def | cut -c1-16)"; \
	done | tee stage_digests.txt
	rm -f $(FLOW_BUILD)/digest_*.def

clean:
	rm -rf $(FLOW_BUILD)
