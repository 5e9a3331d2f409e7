NUM_CORES ?= 8
OPENROAD_EXE ?= $(shell command -v openroad)
YOSYS_EXE ?= $(shell command -v yosys)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

# each level's own RTL, so that a change to the other level's leaves its stamps alone
window_modules = mvc_window window_control window_fetch window_writeback motion_detector motion_blend \
  edge_interpolator vertical_scaler mvc_sram_1p_512x32 mvc_sram_1p_256x16
shared_modules = gated_register mvc_clock_gate mvc_reset_sync
mvc_window_rtl = $(filter $(foreach module,$(window_modules) $(shared_modules),%/$(module).sv),$(RTL_FILES))
mvc_top_rtl = $(filter-out $(foreach module,$(window_modules),%/$(module).sv),$(RTL_FILES))

.DELETE_ON_ERROR:
.PHONY: FORCE synth-window floorplan-window scan-window pdn-window global-place-window place-window \
  synth-top floorplan-top scan-top pdn-top global-place-top place-top abstract-window \
  cts-window cts-top global-route-window global-route-top route-window route-top final-window final-top \
  ci-window check-floorplan check-floorplan-fails images timing-window timing-top clock-tree-window clock-tree-top \
  clean-window clean-top

# ORFS for one level, with every stage's settings from its config.mk
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  PROJECT_DIR=$(CURDIR) LEVEL_DIR=$(CURDIR)/build/$(1) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) RTL_FILES="$($(1)_rtl)"

# own Tcl stage in an ORFS session: $(1) level, $(2) script, $(3) log name
stage = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# a stage reruns when the content of its inputs changes, not their dates:
# the stamp is rewritten only when the hash differs
define stamp
build/$(1)/$(2).hash: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

view_source_place = place.odb
view_source_cts = cts.odb
view_source_route = route.odb
view_source_final = final/6_final.gds

define views
$(eval $(call stamp,$(1),views_$(2),build/$(1)/$(view_source_$(2)) $$($(1)_late) flow/abstract.tcl flow/view_derates.tcl))
build/$(1)/$(2)/views.done: build/$(1)/views_$(2).hash
	$(call stage,$(1),flow/abstract.tcl,views_$(2)_slow) CORNERS=slow VIEW_STAGE=$(2)
	$(call stage,$(1),flow/abstract.tcl,views_$(2)_fast) CORNERS=fast VIEW_STAGE=$(2)
	$(call stage,$(1),flow/abstract.tcl,views_$(2)_typ) CORNERS=typ VIEW_STAGE=$(2)
	sha256sum build/$(1)/$(2)/$(1).lef build/$(1)/$(2)/$(1)_*.lib > $$@
endef

define level
$(1)_config = flow/$(1)/config.mk flow/lib.tcl

$(eval $(call stamp,$(1),synth,$$($(1)_rtl) $$($(1)_config) flow/synth.tcl $(3),$$($(1)_rtl)))
build/$(1)/synth.odb: build/$(1)/synth.hash
	$(call orfs,$(1)) clean_synth
	$(call orfs,$(1)) synth
	$(call stage,$(1),flow/synth.tcl,synth_counts)
	cp build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v build/$(1)/synth.v

$(eval $(call stamp,$(1),floorplan,build/$(1)/synth.odb $$($(1)_config) flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl))
build/$(1)/floorplan.odb: build/$(1)/floorplan.hash
	$(call stage,$(1),flow/$(1)/floorplan.tcl,floorplan)

$(eval $(call stamp,$(1),scan,build/$(1)/floorplan.odb $$($(1)_config) flow/scan_replace.tcl))
build/$(1)/scan.odb: build/$(1)/scan.hash
	$(call stage,$(1),flow/scan_replace.tcl,scan_replace)

$(eval $(call stamp,$(1),pdn,build/$(1)/scan.odb $$($(1)_config) flow/$(1)/pdn.tcl))
build/$(1)/pdn.odb: build/$(1)/pdn.hash
	$(call stage,$(1),flow/$(1)/pdn.tcl,pdn)

$(eval $(call stamp,$(1),global_place,build/$(1)/pdn.odb $$($(1)_config) flow/global_place.tcl flow/scan_stitch.tcl flow/$(1)/pins.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc))
build/$(1)/global_place.odb: build/$(1)/global_place.hash
	$(call stage,$(1),flow/global_place.tcl,global_place)

$(eval $(call stamp,$(1),place,build/$(1)/global_place.odb $$($(1)_config) flow/place.tcl flow/place_shift.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc))
build/$(1)/place.odb: build/$(1)/place.hash
	$(call stage,$(1),flow/place.tcl,place)
	$(call stage,$(1),flow/place_shift.tcl,place_shift)

$(1)_late = $$($(1)_config) flow/$(1)/route.mk constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

$(eval $(call stamp,$(1),cts,build/$(1)/place.odb $$($(1)_late) flow/cts.tcl flow/gate_trees.tcl flow/hold.tcl flow/cts_shift.tcl))
build/$(1)/cts.odb: build/$(1)/cts.hash
	$(call stage,$(1),flow/cts.tcl,cts)
	$(call stage,$(1),flow/hold.tcl,cts_hold_1) HOLD_PASS=1
	$(call stage,$(1),flow/hold.tcl,cts_hold_2) HOLD_PASS=2
	$(call stage,$(1),flow/cts_shift.tcl,cts_shift)

$(eval $(call stamp,$(1),global_route,build/$(1)/cts.odb $$($(1)_late) flow/global_route.tcl $(wildcard flow/$(1)/antenna_guard.tcl)))
build/$(1)/global_route.odb: build/$(1)/global_route.hash
	$(call stage,$(1),flow/global_route.tcl,global_route)

$(eval $(call stamp,$(1),route,build/$(1)/global_route.odb $$($(1)_late) flow/detail_route.tcl))
build/$(1)/route.odb: build/$(1)/route.hash
	$(call stage,$(1),flow/detail_route.tcl,detail_route)

# repair of the last slew, capacitance, fanout and timing misses on the
# routed database, with extracted wires
$(eval $(call stamp,$(1),eco,build/$(1)/route.odb $$($(1)_late) flow/eco_extract.tcl flow/eco.tcl flow/eco_clock.tcl flow/eco_round.tcl flow/eco_route.tcl flow/eco_clean.tcl flow/eco_fix.tcl))
build/$(1)/eco.odb: build/$(1)/eco.hash
	rm -f build/$(1)/eco_edit.odb build/$(1)/eco_setup_nets.txt
	$(call stage,$(1),flow/eco_extract.tcl,eco_extract)
	$(call stage,$(1),flow/eco.tcl,eco)
	$(call stage,$(1),flow/eco_route.tcl,eco_route)
	$(foreach round,1 2 3 4 5,$(call stage,$(1),flow/eco_extract.tcl,eco_round_$(round)_extract) ECO_ROUND=$(round)
	$(call stage,$(1),flow/eco_round.tcl,eco_round_$(round)) ECO_ROUND=$(round)
	$(call stage,$(1),flow/eco_route.tcl,eco_round_$(round)_route) ECO_ROUND=$(round)
	)
	$(call stage,$(1),flow/eco_clean.tcl,eco_clean)
	$(call stage,$(1),flow/eco_route.tcl,eco_clean_route) ECO_CLEAN=1
	$(call stage,$(1),flow/eco_extract.tcl,eco_fix_extract) ECO_FIX=1
	$(foreach corner,slow fast,$(call stage,$(1),flow/eco_fix.tcl,eco_fix_$(corner)) ECO_FIX=$(corner)
	)
	$(call stage,$(1),flow/eco_route.tcl,eco_fix_route) ECO_FIX=1

# final database, netlist and GDS where signoff/$(1).toml reads them, from
# the ECO's database or, at the top, from its mend (final_source_NAME)
$(eval $(call stamp,$(1),final,build/$(1)/$(final_source_$(1)) $$($(1)_late) flow/final.tcl $(4)))
build/$(1)/final/6_final.gds: build/$(1)/final.hash
	$(call stage,$(1),flow/final.tcl,final) FINAL_SOURCE=$(final_source_$(1))
	$(call orfs,$(1)) do-gds
	mkdir -p build/$(1)/final
	cp $(foreach f,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds,build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/$(f)) build/$(1)/final/

synth-$(2): build/$(1)/synth.odb
floorplan-$(2): build/$(1)/floorplan.odb
scan-$(2): build/$(1)/scan.odb
pdn-$(2): build/$(1)/pdn.odb
global-place-$(2): build/$(1)/global_place.odb
place-$(2): build/$(1)/place.odb
cts-$(2): build/$(1)/cts.odb
global-route-$(2): build/$(1)/global_route.odb
route-$(2): build/$(1)/route.odb
eco-$(2): build/$(1)/eco.odb
final-$(2): build/$(1)/final/6_final.gds
views-$(2): build/$(1)/final/views.done
clean-$(2):
	rm -rf build/$(1)
endef

final_source_mvc_window = eco.odb
final_source_mvc_top = mend.odb
$(eval $(call level,mvc_window,window))
# the top reads the partition's final views, or for an early look those of
# its placed (place), clock-tree (cts) or routed (route, before the ECO)
# database; the abstract's obstructions cover the box of the shapes on each
# layer, which the ECO can widen (by 1.44 um at the west edge in eco-10), so
# a top placed on the routed views does not carry the final abstract
WINDOW_VIEWS ?= final
export WINDOW_VIEWS
window_views = build/mvc_window/$(WINDOW_VIEWS)/views.done
$(eval $(call level,mvc_top,top,$(window_views)))

# The top's last edit after its ECO (flow/mend.tcl): detoured gated clock
# nets routed again, and shift hold at the fast corner, on a new extraction
$(eval $(call stamp,mvc_top,mend,build/mvc_top/eco.odb $(mvc_top_late) flow/eco_extract.tcl flow/mend.tcl flow/mend_route.tcl))
build/mvc_top/mend.odb: build/mvc_top/mend.hash
	rm -f build/mvc_top/mend_edit.odb
	$(call stage,mvc_top,flow/eco_extract.tcl,mend_extract) ECO_FIX=1
	$(call stage,mvc_top,flow/mend.tcl,mend)
	$(call stage,mvc_top,flow/mend_route.tcl,mend_route)
mend-top: build/mvc_top/mend.odb

# timing views and abstract of a placed, clock-tree, routed (before its ECO)
# or final level, one corner in each session, so that the fast view keeps its
# own clock-to-output
$(foreach view,place cts route final,$(eval $(call views,mvc_window,$(view))))
$(eval $(call views,mvc_top,final))

abstract-window: build/mvc_window/place/views.done

REPORT_INPUTS = flow/lib.tcl flow/%/config.mk constraints/%_func.sdc constraints/%_shift.sdc

# floorplan facts for scripts/check_floorplan.py, after global and after final placement
build/%/global_place.json: build/%/global_place.odb flow/report_floorplan.tcl $(REPORT_INPUTS)
	$(call stage,$*,flow/report_floorplan.tcl,report_global_place) STAGE=global_place
build/%/place.json: build/%/place.odb flow/report_floorplan.tcl $(REPORT_INPUTS)
	$(call stage,$*,flow/report_floorplan.tcl,report_place) STAGE=place

build/%/checks.done: build/%/global_place.odb flow/checks.tcl $(REPORT_INPUTS)
	$(call stage,$*,flow/checks.tcl,checks_func) MODE=func STAGE=global_place
	$(call stage,$*,flow/checks.tcl,checks_shift) MODE=shift STAGE=global_place
	touch $@

# placed timing, one corner in each session
build/%/timing.done: build/%/place.odb flow/report_timing.tcl $(REPORT_INPUTS)
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call stage,$*,flow/report_timing.tcl,timing_$(mode)_$(corner)) MODE=$(mode) CORNERS=$(corner) STAGE=place &&)) true
	touch $@

ci-window: build/mvc_window/checks.done build/mvc_window/global_place.json
	$(PYTHON) scripts/check_floorplan.py build/mvc_window/global_place.json

check-floorplan: build/mvc_window/place.json build/mvc_top/place.json
	@status=0; for facts in $^; do $(PYTHON) scripts/check_floorplan.py $$facts || status=1; done; exit $$status

# the checker must reject a partition with a pin on the north edge, an SRAM
# turned R90 and a chain of 700 flops, and a top whose last partition stands
# in the keep-out on a die over 9.0 mm2 with a video pin beside it
check-floorplan-fails:
	@out=$$($(PYTHON) scripts/check_floorplan.py tests/cases/window_floorplan_bad.json); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 && \
	echo "$$out" | grep -q "pin rd_valid is on the north edge" && \
	echo "$$out" | grep -q "u_motion_line.u_macro is in R90" && \
	echo "$$out" | grep -q "holds 700 flops" && \
	out=$$($(PYTHON) scripts/check_floorplan.py tests/cases/top_floorplan_bad.json); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 && \
	echo "$$out" | grep -q "u_window3 lies in the keep-out" && \
	echo "$$out" | grep -q "over 9.0" && \
	echo "$$out" | grep -q "pin vout_de is beside u_window3" && \
	echo "check-floorplan-fails: rejected as expected"

timing-window: build/mvc_window/timing.done
timing-top: build/mvc_top/timing.done

# clk_core arrivals by sink class at the slow corner, on the database of STAGE
# (cts_func, cts, global_route or final), into build/LEVEL/clock_tree_STAGE_slow.txt
STAGE ?= cts
clock-tree-window clock-tree-top: clock-tree-%:
	$(call stage,$(if $(filter window,$*),mvc_window,mvc_top),flow/report_clock_tree.tcl,clock_tree_$(STAGE)) \
	  CORNERS=slow STAGE=$(STAGE)

# layout pictures of the placed levels
runs/%_placed.png: build/%/place.odb flow/image.tcl flow/image.py
	@mkdir -p runs
	$(call stage,$*,flow/image.tcl,image)
	klayout -zz -r flow/image.py -rd layout_file=build/$*/place.def -rd out=$@ \
	  -rd lefs="$$($(call orfs,$*) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')"
images: runs/mvc_window_placed.png runs/mvc_top_placed.png

# pictures of the routed levels, from their GDS
runs/mvc_window_routed.png: build/mvc_window/final/6_final.gds flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds=$< -rd out=$@ -rd width=500 -rd height=1090
runs/mvc_top_routed.png: build/mvc_top/final/6_final.gds flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds=$< -rd out=$@ -rd width=1000 -rd height=1000
routed-images: runs/mvc_window_routed.png runs/mvc_top_routed.png

# gate-level checks of the final netlists, after the sign-off command
WINDOW_NETLIST ?= build/mvc_window/final/6_final.v
TOP_NETLIST ?= build/mvc_top/final/6_final.v
WINDOW_FOR_TOP = --window-netlist $(WINDOW_NETLIST)

.PHONY: scan-shift-window scan-shift-top xcheck-reset-window xcheck-reset-top gate-checks \
  check-scan-fails check-xreset-fails

scan-shift-window:
	$(PYTHON) scripts/scan_shift.py --level mvc_window --netlist $(WINDOW_NETLIST)
scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --level mvc_top --netlist $(TOP_NETLIST) $(WINDOW_FOR_TOP)
xcheck-reset-window:
	$(PYTHON) scripts/xcheck_reset.py --level mvc_window --netlist $(WINDOW_NETLIST)
xcheck-reset-top:
	$(PYTHON) scripts/xcheck_reset.py --level mvc_top --netlist $(TOP_NETLIST) $(WINDOW_FOR_TOP)

# every check runs even after one has failed
gate-checks:
	@status=0; for check in scan-shift-window scan-shift-top xcheck-reset-window xcheck-reset-top; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# the scan check must reject a copy of the window with chains 0 and 1 crossed and chain 2 cut
check-scan-fails:
	@out=$$($(PYTHON) scripts/scan_shift.py --level mvc_window --netlist $(WINDOW_NETLIST) --mutate); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 && \
	echo "$$out" | grep -q "^chain 0 .* FAIL: .*repeats scan_in\[1\] delayed" && \
	echo "$$out" | grep -q "^chain 1 .* FAIL: .*repeats scan_in\[0\] delayed" && \
	echo "$$out" | grep -Eq "^chain 2 .* FAIL: .*(stuck at|repeats no scan_in)" && \
	echo "$$out" | grep -q "^SCAN FAIL mvc_window: 3 of [0-9]* chains failed (chain 0, chain 1, chain 2)$$" && \
	echo "check-scan-fails: rejected as expected"

# the X check must reject a copy of the window whose reset port drives nothing
check-xreset-fails:
	@out=$$($(PYTHON) scripts/xcheck_reset.py --level mvc_window --netlist $(WINDOW_NETLIST) --mutate-reset rst_core_n); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 && \
	echo "$$out" | grep -q "^mutation: rst_core_n disconnected" && \
	echo "$$out" | grep -q "^phase rst_core_n .* X or Z on .*cfg_ready" && \
	echo "$$out" | grep -q "^XCHECK FAIL mvc_window: .*rd_req_valid" && \
	echo "check-xreset-fails: rejected as expected"

# checks that follow the sign-off runs of both levels, on what the command does not measure
.PHONY: signoff-scripts signoff-flat signoff-skew signoff-hold signoff-ir signoff-floorplan signoff-drc-edges check-drc-edges-fails check-abstract-fails \
  check-signoff-scripts-fails check-flat-fails check-skew-fails check-hold-fails check-ir-fails \
  check-floorplan-targets-fails

SIGNOFF_RUNS = build/signoff
FLAT_OUT = build/flat_timing
FLAT_JOBS ?= 4
BAD_OUT = build/signoff_bad
BAD_CASES = tests/cases/signoff_bad
OPENROAD_PYTHON = $(OPENROAD_EXE) -python -no_splash -exit

signoff-scripts: signoff-flat signoff-skew signoff-hold signoff-ir signoff-floorplan signoff-drc-edges

# flat sessions, one sta session per mode and corner, one thread each
$(FLAT_OUT)/sessions.done: $(SIGNOFF_RUNS)/mvc_window/report.json $(SIGNOFF_RUNS)/mvc_top/report.json \
  constraints/mvc_top_func.sdc constraints/mvc_top_shift.sdc scripts/flat_timing.tcl scripts/sta_common.tcl scripts/flat_timing.py
	$(PYTHON) scripts/flat_timing.py --sessions-only --jobs $(FLAT_JOBS) --out $(FLAT_OUT)
	touch $@

signoff-flat: $(FLAT_OUT)/sessions.done
	$(PYTHON) scripts/flat_timing.py --judge-only --out $(FLAT_OUT)

signoff-skew: $(FLAT_OUT)/sessions.done
	$(PYTHON) scripts/clock_tree.py --results $(FLAT_OUT)

signoff-hold:
	$(OPENROAD_PYTHON) scripts/hold_area.py

signoff-ir:
	$(PYTHON) scripts/ir_budget.py --runs $(SIGNOFF_RUNS)

signoff-floorplan:
	$(OPENROAD_PYTHON) scripts/floorplan_targets.py

# the top's drc markers inside a partition, measured again on the full layout
signoff-drc-edges:
	$(PYTHON) scripts/drc_partition_edges.py --gds build/mvc_top/final/6_final.gds --drc $(SIGNOFF_RUNS)/mvc_top/drc

check-signoff-scripts-fails: check-flat-fails check-skew-fails check-hold-fails check-ir-fails \
  check-floorplan-targets-fails check-drc-edges-fails check-abstract-fails check-handoff-sdc-fails \
  check-antenna-strict-fails

# a lone patch, a marker outside the partition and a spacing marker
check-drc-edges-fails:
	@mkdir -p $(BAD_OUT)
	$(PYTHON) $(BAD_CASES)/drc_markers/make_layout.py $(BAD_OUT)/drc_edges.gds
	@out=$$($(PYTHON) scripts/drc_partition_edges.py --gds $(BAD_OUT)/drc_edges.gds --drc $(BAD_CASES)/drc_markers); \
	status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "FAIL M4.d at (70.000, 70.000) .*0.1140 um2" && \
	echo "$$out" | grep -q "pass M4.d at (80.000, 70.000)" && echo "$$out" | grep -q "outside every mvc_window" && \
	echo "$$out" | grep -q "3 not explained" && echo "check-drc-edges-fails: rejected as expected"

# antenna ratios on each level's GDS with a diode counted only from the
# metal that joins it (scripts/antenna_strict.py), which the kit's deck in
# the sign-off's drc does not measure
ANTENNA_OUT = build/antenna_strict
ANTENNA_THREADS ?= $(NUM_CORES)
.PHONY: antenna-strict-window antenna-strict-top check-antenna-strict-fails
antenna-strict-window:
	$(PYTHON) scripts/antenna_strict.py --gds build/mvc_window/final/6_final.gds --topcell mvc_window \
	  --out $(ANTENNA_OUT)/mvc_window --threads $(ANTENNA_THREADS)
antenna-strict-top:
	$(PYTHON) scripts/antenna_strict.py --gds build/mvc_top/final/6_final.gds --topcell mvc_top \
	  --out $(ANTENNA_OUT)/mvc_top --threads $(ANTENNA_THREADS)

# a gate under a Metal4 plate without a diode and one whose diode only
# Metal5 joins must be marked, and one whose diode Metal1 joins must not
check-antenna-strict-fails:
	@mkdir -p $(BAD_OUT)
	$(PYTHON) $(BAD_CASES)/antenna/make_layout.py $(BAD_OUT)/antenna.gds
	@out=$$($(PYTHON) scripts/antenna_strict.py --gds $(BAD_OUT)/antenna.gds --topcell antenna_case \
	  --out $(BAD_OUT)/antenna --threads 1); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "^marker Ant.b_Metal4 at (0.435, 0.000)" && \
	echo "$$out" | grep -q "^marker Ant.b_Metal4 at (600.435, 0.000)" && \
	! echo "$$out" | grep -q "at (300" && \
	echo "$$out" | grep -q "^ANTENNA FAIL antenna_case: 8 markers" && echo "check-antenna-strict-fails: rejected as expected"

# a new abstract whose pin moved and whose Metal2 obstruction grew must not
# be read into a layout made with the old one; one that shrank may
check-abstract-fails:
	@$(PYTHON) scripts/abstract_within.py $(BAD_CASES)/abstract/old.lef $(BAD_CASES)/abstract/shrunk.lef
	@out=$$($(PYTHON) scripts/abstract_within.py $(BAD_CASES)/abstract/old.lef $(BAD_CASES)/abstract/grown.lef); \
	status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "pin clk_core differs" && \
	echo "$$out" | grep -q "on Metal2 is not inside" && echo "check-abstract-fails: rejected as expected"

# a missing partition run, an exception on a pin that is not there, 9 ns of
# clk_core uncertainty on the real runs at typical, then the partition read
# without its wires
check-flat-fails:
	@mkdir -p $(BAD_OUT)
	@out=$$($(PYTHON) scripts/flat_timing.py --window-run $(BAD_OUT)/no_run --out $(BAD_OUT)/flat_missing \
	  --modes func --corners typ_1p20V_25C); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "cannot read .*no_run/layout/final.v" && \
	echo "check-flat-fails: missing run rejected as expected"
	@out=$$($(PYTHON) scripts/flat_timing.py --sdc $(BAD_CASES)/flat_unknown_pin.sdc --out $(BAD_OUT)/flat_unknown_pin \
	  --modes func --corners typ_1p20V_25C); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "constraints name objects that the flat netlist lacks" && \
	echo "check-flat-fails: unmatched constraint rejected as expected"
	@out=$$($(PYTHON) scripts/flat_timing.py --sdc $(BAD_CASES)/flat_uncertainty.sdc --out $(BAD_OUT)/flat_uncertainty \
	  --modes func --corners typ_1p20V_25C); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "setup WNS -" && echo "$$out" | grep -q "hold WNS -" && \
	echo "check-flat-fails: negative slack rejected as expected"
	@out=$$($(PYTHON) scripts/flat_timing.py --window-spef $(BAD_CASES)/flat_no_wires_spef.txt --out $(BAD_OUT)/flat_no_wires \
	  --modes func --corners typ_1p20V_25C); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "drivers with loads without full parasitics" && \
	echo "check-flat-fails: partition without parasitics rejected as expected"

# a partition register at 5.3 ns, 2.8 ns of clk_core skew that the divider's flop and a lockup latch
# at 0.1 to 0.2 ns must not widen, 0.8 ns of clk_vout skew to an SRAM clock pin, a register with no
# clock and a lockup latch whose register is not listed, then latencies without the kind column,
# with an unknown kind and missing
check-skew-fails:
	@out=$$($(PYTHON) scripts/clock_tree.py --results $(BAD_CASES)/latency_over --modes func \
	  --corners typ_1p20V_25C); status=$$?; echo "$$out"; \
	test $$status -eq 1 && \
	echo "$$out" | grep -q "clk_core insertion 5.300 ns at partition" && \
	echo "$$out" | grep -q "clk_core skew 2.800 ns" && \
	echo "$$out" | grep -q "clk_vout skew 0.800 ns .* and u_line_buffer0.u_macro/B_CLK" && \
	echo "$$out" | grep -q "registers without a clock: 1," && \
	echo "$$out" | grep -q "lockup latch scan_lockup_1/GATE_N (clk_mem) follows .* clocked by no clock" && \
	echo "$$out" | grep -q "lockup latch  clk_core  *0.100  scan_lockup_2/GATE_N" && \
	echo "$$out" | grep -q "clock source  clk_core  *0.200  u_clock_reset.u_ctl_divider.phase" && \
	echo "check-skew-fails: rejected as expected"
	@out=$$($(PYTHON) scripts/clock_tree.py --results $(BAD_CASES)/latency_unread --modes func); \
	status=$$?; echo "$$out"; test $$status -eq 1 && \
	echo "$$out" | grep -q "func slow_1p08V_125C: cannot read .* has the columns clock level pin early_ns late_ns," && \
	echo "$$out" | grep -q "func typ_1p20V_25C: cannot read .* line 3: unknown kind 'gate'" && \
	echo "$$out" | grep -q "func fast_1p32V_m40C: cannot read .*No such file" && \
	echo "check-skew-fails: unreadable latencies rejected as expected"

# hold buffers, then branch hold cells, added to the partition's final database up to 12% of its
# cell area, then no database
HOLD_BAD_SOURCE ?= build/mvc_window/final/6_final.odb
check-hold-fails:
	@mkdir -p $(BAD_OUT)
	$(OPENROAD_PYTHON) $(BAD_CASES)/add_hold_buffers.py $(HOLD_BAD_SOURCE) $(BAD_OUT)/hold_window.odb
	@out=$$($(OPENROAD_PYTHON) scripts/hold_area.py mvc_window=$(BAD_OUT)/hold_window.odb 2>&1); status=$$?; \
	echo "$$out"; test $$status -eq 1 && echo "$$out" | grep -q "hold buffers are 12.00% of the cell area" && \
	echo "check-hold-fails: hold area rejected as expected"
	$(OPENROAD_PYTHON) $(BAD_CASES)/add_hold_buffers.py $(HOLD_BAD_SOURCE) $(BAD_OUT)/branch_hold_window.odb branch
	@out=$$($(OPENROAD_PYTHON) scripts/hold_area.py mvc_window=$(BAD_OUT)/branch_hold_window.odb 2>&1); status=$$?; \
	echo "$$out"; test $$status -eq 1 && echo "$$out" | grep -q "hold buffers are 12.00% of the cell area" && \
	echo "check-hold-fails: hold area of branch cells rejected as expected"
	@out=$$($(OPENROAD_PYTHON) scripts/hold_area.py mvc_top=$(BAD_OUT)/no_database.odb 2>&1); status=$$?; \
	echo "$$out"; test $$status -eq 1 && echo "$$out" | grep -q "cannot measure (no database" && \
	echo "check-hold-fails: missing database rejected as expected"

# 3.1% on VDD over both levels, then a partition report with no IR figure
check-ir-fails:
	@out=$$($(PYTHON) scripts/ir_budget.py --runs $(BAD_CASES)/ir_over); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "VDD: 3.100% over both levels" && \
	! echo "$$out" | grep -q "VSS: .* over both levels" && \
	echo "check-ir-fails: drop over budget rejected as expected"
	@out=$$($(PYTHON) scripts/ir_budget.py --runs $(BAD_CASES)/ir_missing); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "gives no figure ir_drop_pct" && \
	echo "check-ir-fails: missing figure rejected as expected"

# a partition floorplan with a tenth of its cells removed and a top with 42 um channels
FLOORPLAN_BAD_WINDOW ?= build/mvc_window/floorplan.odb
FLOORPLAN_BAD_TOP ?= build/mvc_top/final/6_final.odb
check-floorplan-targets-fails:
	@mkdir -p $(BAD_OUT)
	$(OPENROAD_PYTHON) $(BAD_CASES)/spread_floorplan.py $(FLOORPLAN_BAD_WINDOW) $(FLOORPLAN_BAD_TOP) $(BAD_OUT)/floorplan
	@out=$$($(OPENROAD_PYTHON) scripts/floorplan_targets.py --window $(BAD_OUT)/floorplan/mvc_window_floorplan.odb \
	  --top $(BAD_OUT)/floorplan/mvc_top_final.odb 2>&1); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "mvc_window starts at .*, not 52" && \
	test $$(echo "$$out" | grep -c "42.00 um between u_window. and u_window.,.*at most 30 um") -eq 3 && \
	echo "check-floorplan-targets-fails: rejected as expected"

# hand-off SDCs: the project's SDC of each mode with every port delay counted
# from the register that the sign-off helper names, one file for each corner
HANDOFF_JOBS ?= 2
.PHONY: handoff-sdc
build/%/final/handoff_sdc.done: build/%/final/views.done constraints/%_func.sdc constraints/%_shift.sdc \
  scripts/handoff_sdc.py scripts/handoff_sdc.tcl scripts/sta_common.tcl
	$(PYTHON) scripts/handoff_sdc.py --level $* --jobs $(HANDOFF_JOBS) --openroad $(OPENROAD_EXE)
	touch $@
build/mvc_top/final/handoff_sdc.done: build/mvc_window/final/views.done
handoff-sdc: build/mvc_window/final/handoff_sdc.done build/mvc_top/final/handoff_sdc.done

# hand-off of both levels from their final databases: GDS, LEF, netlist,
# Liberty and SPEF of each corner and an SDC for each mode and corner, with
# a manifest and the hold buffer area of each level
HANDOFF = build/handoff
HANDOFF_FILES = 6_final.gds 6_final.v $$level.lef $(foreach corner,slow typ fast,$${level}_$(corner).lib \
  $${level}_$(corner).spef $(foreach mode,func shift,$${level}_$(mode)_$(corner).sdc))
.PHONY: views handoff-names signoff signoff-runs
handoff-names:
	@test -n "$(WINDOW_RUN_NAME)" -a -n "$(RUN_NAME)" || \
	{ echo "views: name the runs of the final databases, as in make views WINDOW_RUN_NAME=eco-19 RUN_NAME=top-t18"; exit 1; }

views: handoff-names build/mvc_window/final/views.done build/mvc_top/final/views.done handoff-sdc
	rm -rf $(HANDOFF)
	@for level in mvc_window mvc_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  for file in $(HANDOFF_FILES); do \
	    cp build/$$level/final/$$file $(HANDOFF)/$$level/$$(echo $$file | sed "s/^6_final/$$level/") || exit 1; \
	  done; \
	done
	@status=0; $(OPENROAD_PYTHON) scripts/hold_area.py mvc_window=build/mvc_window/final/6_final.odb \
	  mvc_top=build/mvc_top/final/6_final.odb > build/handoff_hold_area.txt 2>&1 || status=1; \
	cat build/handoff_hold_area.txt; \
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --hold-area build/handoff_hold_area.txt \
	  --run mvc_window=$(WINDOW_RUN_NAME) --run mvc_top=$(RUN_NAME) || status=1; \
	exit $$status

# the hand-off SDCs against the project's, each in its own session on the
# hand-off netlist, Liberty and SPEF, at the slow and fast corners
HANDOFF_TIMING = build/handoff_timing
.PHONY: check-handoff-sdc check-handoff-sdc-fails
check-handoff-sdc:
	$(PYTHON) scripts/handoff_timing.py --handoff $(HANDOFF) --out $(HANDOFF_TIMING) --jobs $(HANDOFF_JOBS) \
	  --openroad $(OPENROAD_EXE)

# the top's functional SDC at the slow corner with the video output budget
# 0.02 ns longer, then the partition's without its output delays
check-handoff-sdc-fails:
	@mkdir -p $(BAD_OUT)
	sed -f $(BAD_CASES)/handoff_video_budget.sed $(HANDOFF)/mvc_top/mvc_top_func_slow.sdc > $(BAD_OUT)/handoff_video_budget.sdc
	@test "$$(diff $(HANDOFF)/mvc_top/mvc_top_func_slow.sdc $(BAD_OUT)/handoff_video_budget.sdc | grep -c '^>')" -eq 1 || \
	{ echo "check-handoff-sdc-fails: handoff_video_budget.sed did not change exactly one line"; exit 1; }
	@out=$$($(PYTHON) scripts/handoff_timing.py --handoff $(HANDOFF) --out $(BAD_OUT)/handoff_video_budget \
	  --levels mvc_top --modes func --corners slow --handoff-sdc $(BAD_OUT)/handoff_video_budget.sdc \
	  --jobs $(HANDOFF_JOBS) --openroad $(OPENROAD_EXE)); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "35 port slacks differ by more than 0.005 ns" && \
	echo "$$out" | grep -q "vout_.* setup slack .* with the hand-off SDC" && \
	echo "check-handoff-sdc-fails: changed budget rejected as expected"
	sed -f $(BAD_CASES)/handoff_no_outputs.sed $(HANDOFF)/mvc_window/mvc_window_func_slow.sdc > $(BAD_OUT)/handoff_no_outputs.sdc
	@out=$$($(PYTHON) scripts/handoff_timing.py --handoff $(HANDOFF) --out $(BAD_OUT)/handoff_no_outputs \
	  --levels mvc_window --modes func --corners slow --handoff-sdc $(BAD_OUT)/handoff_no_outputs.sdc \
	  --jobs $(HANDOFF_JOBS) --openroad $(OPENROAD_EXE)); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "[1-9][0-9]* unconstrained endpoints with the hand-off SDC" && \
	echo "check-handoff-sdc-fails: unconstrained outputs rejected as expected"

# every level rebuilt to GDS, the sign-off command on each, then the project's
# own checks; every step runs even after one has failed, and any failure fails
signoff-runs: build/mvc_window/final/views.done build/mvc_top/final/views.done
	@status=0; for level in mvc_window mvc_top; do \
	  signoff run signoff/$$level.toml || status=1; done; exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory gate-checks || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# formal proofs for surviving mutants that no bench run can tell apart; the
# bad inputs are the window's reset synchronizer released early, which must be
# found to differ, and two claims held past their end, which must fail
.PHONY: mutant-equiv check-mutant-equiv-fails
MUTANT_EQUIV_OUT = build/mutant_equiv
MUTANT_PROOFS = arbiter-pass-count-no-reset writeback-beat-not-cleared scaler-previous-word-in-stalls \
  scaler-phase-at-field-start window-idle-without-edge-blend control-x-at-field-start fetch-history-pointer-bit-3

mutant-equiv:
	$(PYTHON) scripts/mutant_equiv.py --out $(MUTANT_EQUIV_OUT) $(MUTANT_PROOFS)

check-mutant-equiv-fails:
	@out=$$($(PYTHON) scripts/mutant_equiv.py --out $(MUTANT_EQUIV_OUT)/bad reset-sync-early-release \
	  phase-claim-too-long x-claim-too-long); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 && \
	echo "$$out" | grep -q "^mutant_equiv: reset-sync-early-release: DIFFERS in cycle [0-9]*:" && \
	echo "$$out" | grep -q "^mutant_equiv: phase-claim-too-long: CLAIM FAILS in cycle [0-9]*:" && \
	echo "$$out" | grep -q "^mutant_equiv: x-claim-too-long: CLAIM FAILS in cycle [0-9]*:" && \
	echo "$$out" | grep -q "^mutant_equiv: 0 of 3 proved" && \
	echo "check-mutant-equiv-fails: rejected as expected"

# the largest compose line of the quad layout under each memory read order,
# over whole frames at seeds 1 to RATE_SEEDS (tests/cases/compose_rate); the
# bad inputs are a run with no figure for one order, a span of half a frame
# and a failed run
.PHONY: compose-rate check-compose-rate-fails
RATE_SEEDS ?= 96
RATE_JOBS ?= 6
RATE_BAD = $(BAD_CASES)/compose_rate

compose-rate:
	$(PYTHON) scripts/compose_rate.py --seeds $(RATE_SEEDS) --jobs $(RATE_JOBS) --work build/compose_rate

check-compose-rate-fails:
	@out=$$($(PYTHON) scripts/compose_rate.py --logs $(RATE_BAD)/missing); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "no figure or part line for whole bursts at random" && \
	out=$$($(PYTHON) scripts/compose_rate.py --logs $(RATE_BAD)/partial_frame); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "3.500 frames between clear and read, not whole frames" && \
	out=$$($(PYTHON) scripts/compose_rate.py --logs $(RATE_BAD)/failed); status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q "the run did not pass" && \
	echo "check-compose-rate-fails: rejected as expected"

# what CI runs on every landing
.PHONY: test
test:
	bash scripts/ci_test.sh
