NUM_CORES ?= 8
OPENROAD_EXE ?= $(shell command -v openroad)
YOSYS_EXE ?= $(shell command -v yosys)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

.DELETE_ON_ERROR:
.PHONY: FORCE synth-window floorplan-window scan-window pdn-window global-place-window place-window \
  synth-top floorplan-top scan-top pdn-top global-place-top place-top abstract-window \
  cts-window cts-top global-route-window global-route-top route-window route-top final-window final-top \
  ci-window check-floorplan check-floorplan-fails images timing-window timing-top \
  clean-window clean-top

# ORFS for one level, with every stage's settings from its config.mk
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  PROJECT_DIR=$(CURDIR) LEVEL_DIR=$(CURDIR)/build/$(1) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) RTL_FILES="$(RTL_FILES)"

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

define level
$(1)_config = flow/$(1)/config.mk flow/lib.tcl

$(eval $(call stamp,$(1),synth,$$(RTL_FILES) $$($(1)_config) flow/synth.tcl $(3),$$(RTL_FILES)))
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

$(eval $(call stamp,$(1),abstract,build/$(1)/place.odb $$($(1)_config) flow/abstract.tcl constraints/$(1)_func.sdc))
build/$(1)/abstract.done: build/$(1)/abstract.hash
	$(call stage,$(1),flow/abstract.tcl,abstract_slow) CORNERS=slow
	$(call stage,$(1),flow/abstract.tcl,abstract_fast) CORNERS=fast
	$(call stage,$(1),flow/abstract.tcl,abstract_typ) CORNERS=typ
	sha256sum build/$(1)/$(1).lef build/$(1)/$(1)_*.lib > $$@

$(1)_late = $$($(1)_config) flow/$(1)/route.mk constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

$(eval $(call stamp,$(1),cts,build/$(1)/place.odb $$($(1)_late) flow/cts.tcl flow/cts_shift.tcl))
build/$(1)/cts.odb: build/$(1)/cts.hash
	$(call stage,$(1),flow/cts.tcl,cts)
	$(call stage,$(1),flow/cts_shift.tcl,cts_shift)

$(eval $(call stamp,$(1),global_route,build/$(1)/cts.odb $$($(1)_late) flow/global_route.tcl))
build/$(1)/global_route.odb: build/$(1)/global_route.hash
	$(call stage,$(1),flow/global_route.tcl,global_route)

$(eval $(call stamp,$(1),route,build/$(1)/global_route.odb $$($(1)_late) flow/detail_route.tcl))
build/$(1)/route.odb: build/$(1)/route.hash
	$(call stage,$(1),flow/detail_route.tcl,detail_route)

# final database, netlist and GDS where signoff/$(1).toml reads them
$(eval $(call stamp,$(1),final,build/$(1)/route.odb $$($(1)_late) flow/final.tcl $(4)))
build/$(1)/final/6_final.gds: build/$(1)/final.hash
	$(call stage,$(1),flow/final.tcl,final)
	$(call orfs,$(1)) do-gds
	mkdir -p build/$(1)/final
	cp $(foreach f,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds,build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/$(f)) build/$(1)/final/

# timing views and abstract of the routed level, one corner in each session
$(eval $(call stamp,$(1),views,build/$(1)/final/6_final.gds $$($(1)_late) flow/views.tcl))
build/$(1)/final/views.done: build/$(1)/views.hash
	$(call stage,$(1),flow/views.tcl,views_slow) CORNERS=slow
	$(call stage,$(1),flow/views.tcl,views_fast) CORNERS=fast
	$(call stage,$(1),flow/views.tcl,views_typ) CORNERS=typ
	sha256sum build/$(1)/final/$(1).lef build/$(1)/final/$(1)_*.lib > $$@

synth-$(2): build/$(1)/synth.odb
floorplan-$(2): build/$(1)/floorplan.odb
scan-$(2): build/$(1)/scan.odb
pdn-$(2): build/$(1)/pdn.odb
global-place-$(2): build/$(1)/global_place.odb
place-$(2): build/$(1)/place.odb
cts-$(2): build/$(1)/cts.odb
global-route-$(2): build/$(1)/global_route.odb
route-$(2): build/$(1)/route.odb
final-$(2): build/$(1)/final/6_final.gds
views-$(2): build/$(1)/final/views.done
clean-$(2):
	rm -rf build/$(1)
endef

$(eval $(call level,mvc_window,window))
$(eval $(call level,mvc_top,top,build/mvc_window/abstract.done))

abstract-window: build/mvc_window/abstract.done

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

# the checker must reject a floorplan with a pin on the north edge, an SRAM
# turned R90 and a chain of 700 flops
check-floorplan-fails:
	@out=$$($(PYTHON) scripts/check_floorplan.py tests/cases/window_floorplan_bad.json); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 && \
	echo "$$out" | grep -q "pin rd_valid is on the north edge" && \
	echo "$$out" | grep -q "u_motion_line.u_macro is in R90" && \
	echo "$$out" | grep -q "holds 700 flops" && \
	echo "check-floorplan-fails: rejected as expected"

timing-window: build/mvc_window/timing.done
timing-top: build/mvc_top/timing.done

# layout pictures of the placed levels
runs/%_placed.png: build/%/place.odb flow/image.tcl flow/image.py
	@mkdir -p runs
	$(call stage,$*,flow/image.tcl,image)
	klayout -zz -r flow/image.py -rd layout_file=build/$*/place.def -rd out=$@ \
	  -rd lefs="$$($(call orfs,$*) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')"
images: runs/mvc_window_placed.png runs/mvc_top_placed.png

# what CI runs on every landing
.PHONY: test
test:
	bash scripts/ci_test.sh
