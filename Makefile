# Saltmarsh-VLSU implementation

QUEUE_DEPTH ?= 16
THREADS ?= 8
DEPTHS ?= 12 16 20

OUT ?= build/vlsu
TECH := build/tech
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/vlsu_func.sdc
SHIFT_SDC := constraints/vlsu_shift.sdc
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAMP := scripts/flow_stamp.sh
VIEWS := $(OUT)/views
LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
EMPTY_CELLS := fakeregfile_64x64
SHELL := /bin/bash

export FLOW_TECH := $(TECH)/tech.tcl
export FLOW_LIB := flow/lib
export FLOW_BLOCK := flow/vlsu
export FLOW_OUT := $(OUT)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_RTL := $(RTL)
export QUEUE_DEPTH

LIB_COMMON := flow/lib/open.tcl flow/lib/checks.tcl flow/lib/drive_plan.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/margins.tcl \
  $(FLOW_BLOCK)/layer_rc.tcl $(TECH)/tech.tcl $(TECH)/layer_rc.tcl

.PHONY: model model-faults ci all tech synth floorplan global_place place cts global_route route eco final gds views image signoff \
        ci-flow early check-floorplan test-checks test-flow-guards synth-depths grid-trial clean FORCE
.DELETE_ON_ERROR:

all: place

# technology set-up
tech: $(TECH)/tech.tcl
$(TECH)/tech.inputs: FORCE
	@mkdir -p $(TECH)
	@$(STAMP) $@ "$(FLOW_HOME)" scripts/flow_tech.tcl $(FLOW_HOME)/platforms/asap7/config.mk \
	  $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(TECH)/tech.tcl $(TECH)/layer_rc.tcl &: $(TECH)/tech.inputs
	tclsh scripts/flow_tech.tcl $(TECH)

# synthesis
synth: $(OUT)/synth.v
$(OUT)/synth.inputs: $(TECH)/tech.tcl FORCE
	@mkdir -p $(OUT)
	@$(STAMP) $@ "QUEUE_DEPTH=$(QUEUE_DEPTH) RTL=$(RTL)" $(RTL) flow/lib/synth.tcl $(FLOW_BLOCK)/setup.tcl $(TECH)/tech.tcl
$(OUT)/synth.v: $(OUT)/synth.inputs
	yosys -q -l $(OUT)/synth.log -c flow/lib/synth.tcl
	@grep -E " cells$$|Chip area" $(OUT)/synth.stat

# floorplan, power grid and scan flops
floorplan: $(OUT)/floorplan.odb
$(OUT)/floorplan.inputs: $(OUT)/synth.v FORCE
	@$(STAMP) $@ "" $(OUT)/synth.v $(FUNC_SDC) $(LIB_COMMON) flow/lib/floorplan.tcl flow/lib/scan.tcl \
	  flow/lib/pins.tcl $(FLOW_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/pdn.tcl
$(OUT)/floorplan.odb: $(OUT)/floorplan.inputs
	$(OPENROAD) flow/lib/floorplan.tcl > $(OUT)/floorplan.log 2>&1 || (tail -20 $(OUT)/floorplan.log; exit 1)
	@grep "^flow:" $(OUT)/floorplan.log

# global placement and scan chains
global_place: $(OUT)/global_place.odb
$(OUT)/global_place.inputs: $(OUT)/floorplan.odb FORCE
	@$(STAMP) $@ "" $(OUT)/floorplan.odb $(FUNC_SDC) $(LIB_COMMON) flow/lib/global_place.tcl flow/lib/scan.tcl
$(OUT)/global_place.odb: $(OUT)/global_place.inputs
	$(OPENROAD) flow/lib/global_place.tcl > $(OUT)/global_place.log 2>&1 || (tail -20 $(OUT)/global_place.log; exit 1)
	@grep "^flow:" $(OUT)/global_place.log

# placement repair and legalization
place: $(OUT)/place.odb
$(OUT)/place.inputs: $(OUT)/global_place.odb FORCE
	@$(STAMP) $@ "" $(OUT)/global_place.odb $(FUNC_SDC) $(LIB_COMMON) flow/lib/place.tcl flow/lib/report.tcl
$(OUT)/place.odb: $(OUT)/place.inputs
	$(OPENROAD) flow/lib/place.tcl > $(OUT)/place.log 2>&1 || (tail -20 $(OUT)/place.log; exit 1)
	@grep "^flow:" $(OUT)/place.log

# clock tree, then setup repair at SS and hold repair at FF
cts: $(OUT)/cts.odb
$(OUT)/cts.inputs: $(OUT)/place.odb FORCE
	@$(STAMP) $@ "" $(OUT)/place.odb $(FUNC_SDC) $(LIB_COMMON) flow/lib/timing.tcl flow/lib/cts.tcl $(FLOW_BLOCK)/clock.tcl \
	  $(FLOW_BLOCK)/port_clock.tcl
$(OUT)/cts.odb: $(OUT)/cts.inputs
	$(OPENROAD) flow/lib/cts.tcl > $(OUT)/cts.log 2>&1 || (tail -20 $(OUT)/cts.log; exit 1)
	@grep "^flow:" $(OUT)/cts.log

# global routing and repair on its parasitics
global_route: $(OUT)/global_route.odb
$(OUT)/global_route.inputs: $(OUT)/cts.odb FORCE
	@$(STAMP) $@ "" $(OUT)/cts.odb $(FUNC_SDC) $(LIB_COMMON) flow/lib/timing.tcl flow/lib/global_route.tcl
$(OUT)/global_route.odb: $(OUT)/global_route.inputs
	$(OPENROAD) flow/lib/global_route.tcl > $(OUT)/global_route.log 2>&1 || (tail -20 $(OUT)/global_route.log; exit 1)
	@grep "^flow:" $(OUT)/global_route.log

# detailed routing
route: $(OUT)/route.odb
$(OUT)/route.inputs: $(OUT)/global_route.odb FORCE
	@$(STAMP) $@ "" $(OUT)/global_route.odb $(LIB_COMMON) flow/lib/route.tcl
$(OUT)/route.odb: $(OUT)/route.inputs
	$(OPENROAD) flow/lib/route.tcl > $(OUT)/route.log 2>&1 || (tail -20 $(OUT)/route.log; exit 1)
	@grep "^flow:" $(OUT)/route.log

# timing ECO on the extracted routes
eco: $(OUT)/eco.odb
$(OUT)/eco.inputs: $(OUT)/route.odb FORCE
	@$(STAMP) $@ "" $(OUT)/route.odb $(FUNC_SDC) $(LIB_COMMON) flow/lib/timing.tcl flow/lib/eco.tcl flow/lib/eco_drive.tcl $(FLOW_BLOCK)/eco.tcl \
	  $(FLOW_BLOCK)/port_clock.tcl
$(OUT)/eco.odb: $(OUT)/eco.inputs
	$(OPENROAD) flow/lib/eco.tcl > $(OUT)/eco.log 2>&1 || (tail -20 $(OUT)/eco.log; exit 1)
	@grep "^flow:" $(OUT)/eco.log

# fill and the final database
final: $(OUT)/final.odb
$(OUT)/final.inputs: $(OUT)/eco.odb FORCE
	@$(STAMP) $@ "" $(OUT)/eco.odb $(LIB_COMMON) flow/lib/final.tcl $(wildcard $(FLOW_BLOCK)/hold_mend.tcl)
# A try that ends with exit 3 named a net whose pin lost its access points, and the next try routes it too.
$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v &: $(OUT)/final.inputs
	@rm -f $(OUT)/reports/final_retry_nets.txt
	@for attempt in 1 2 3 4 5 6; do \
	  $(OPENROAD) flow/lib/final.tcl > $(OUT)/final.log 2>&1; status=$$?; \
	  grep "^flow:" $(OUT)/final.log; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -20 $(OUT)/final.log; exit 1; }

# GDS with the platform's layer map
gds: $(OUT)/final.gds
$(OUT)/final.gds.inputs: $(OUT)/final.odb FORCE
	@$(STAMP) $@ "" $(OUT)/final.def $(TECH)/tech.tcl flow/lib/stream.py $(LAYER_MAP)
$(OUT)/final.gds: $(OUT)/final.gds.inputs
	klayout -zz -r flow/lib/stream.py -rd tech_file=$(LAYER_MAP) -rd setup=$(TECH)/tech.tcl -rd empty="$(EMPTY_CELLS)" \
	  -rd def_file=$(OUT)/final.def -rd top=vlsu -rd out=$@ > $(OUT)/gds.log 2>&1 || (tail -20 $(OUT)/gds.log; exit 1)
	@grep "^stream:" $(OUT)/gds.log

# hand-off views: GDS, abstract, netlist, parasitics and constraints for each mode, a timing model for each corner,
# for the block's layout in folder $(1)
define VIEW_RULES
$(1)/views/vlsu.gds: $(1)/final.gds
	@mkdir -p $(1)/views
	cp $$< $$@
$(1)/views/vlsu.lef $(1)/views/vlsu.v $(1)/views/vlsu_ss.spef $(1)/views/vlsu_tt.spef $(1)/views/vlsu_ff.spef &: $(1)/final.odb \
    flow/lib/views.tcl flow/lib/abstract.tcl
	@mkdir -p $(1)/views $(1)/views_logs
	FLOW_OUT=$(1) FLOW_VIEWS=layout $(OPENROAD) flow/lib/views.tcl > $(1)/views_logs/layout.log 2>&1 \
	  || (tail -20 $(1)/views_logs/layout.log; exit 1)
	@grep "^flow:" $(1)/views_logs/layout.log
$(1)/views/vlsu_%.sdc: constraints/vlsu_%.sdc $(1)/views/vlsu_ss.spef flow/lib/views.tcl
	FLOW_OUT=$(1) FLOW_VIEWS=constraints FLOW_SDC=$$< $(OPENROAD) flow/lib/views.tcl > $(1)/views_logs/sdc_$$*.log 2>&1 \
	  || (tail -20 $(1)/views_logs/sdc_$$*.log; exit 1)
	@grep "^flow:" $(1)/views_logs/sdc_$$*.log
$(1)/views/vlsu_%.lib: $(1)/views/vlsu_%.spef flow/lib/timing_model.tcl $(FUNC_SDC)
	FLOW_OUT=$(1) FLOW_MODEL_CORNER=$$* $(OPENROAD) flow/lib/timing_model.tcl > $(1)/views_logs/model_$$*.log 2>&1 \
	  || (tail -20 $(1)/views_logs/model_$$*.log; exit 1)
	@grep "^flow:" $(1)/views_logs/model_$$*.log

# port timing of each model against the flat netlist, and the abstract against the pin plan
$(1)/views_logs/timing.pass: $(addprefix $(1)/views/,$(VIEW_NAMES)) scripts/check_views_timing.sh scripts/check_views_timing.tcl
	CHECK_OUT=$(1)/views_logs CHECK_THREADS=$(THREADS) scripts/check_views_timing.sh $(1)/views
	@touch $$@
$(1)/views_logs/lef.pass: $(1)/views/vlsu.lef $(1)/final.def scripts/check_lef.tcl
	CHECK_LEF=$(1)/views/vlsu.lef CHECK_DEF=$(1)/final.def $(OPENROAD) scripts/check_lef.tcl > $(1)/views_logs/lef.log 2>&1; \
	  status=$$$$?; grep "^check_lef: " $(1)/views_logs/lef.log; [ $$$$status -eq 0 ] && grep -q "^check_lef: PASS$$$$" $(1)/views_logs/lef.log
	@touch $$@
endef
VIEW_NAMES := vlsu.gds vlsu.lef vlsu.v vlsu_ss.spef vlsu_tt.spef vlsu_ff.spef vlsu_func.sdc vlsu_shift.sdc vlsu_ss.lib vlsu_tt.lib \
  vlsu_ff.lib
VIEW_LOGS := $(OUT)/views_logs
VIEW_TESTS := $(OUT)/views_tests
VIEW_FILES := $(addprefix $(VIEWS)/,$(VIEW_NAMES))
views: $(VIEW_FILES) $(VIEW_LOGS)/timing.pass $(VIEW_LOGS)/lef.pass
$(eval $(call VIEW_RULES,$(OUT)))

# the view checks must fail on a model written with the port drivers, on a pin moved to the south edge and on
# abstracts that close or misstate the monitor keep-out
.PHONY: test-views test-views-timing test-views-lef test-views-lef-keepout
test-views: test-views-timing test-views-lef test-views-lef-keepout
test-views-timing: $(VIEW_FILES)
	@rm -rf $(VIEW_TESTS)/driven
	@mkdir -p $(VIEW_TESTS)/driven/views
	@ln -s $(abspath $(OUT)/final.odb) $(VIEW_TESTS)/driven/final.odb
	@ln -s $(abspath $(VIEWS)/vlsu_ss.spef) $(VIEW_TESTS)/driven/views/vlsu_ss.spef
	FLOW_OUT=$(VIEW_TESTS)/driven FLOW_SDC=tests/cases/vlsu_func_driven.sdc FLOW_MODEL_CORNER=ss $(OPENROAD) \
	  flow/lib/timing_model.tcl > $(VIEW_TESTS)/driven/model.log 2>&1 || (tail -20 $(VIEW_TESTS)/driven/model.log; exit 1)
	@log=$(VIEW_TESTS)/driven/check.log; \
	if CHECK_OUT=$(VIEW_TESTS)/driven CHECK_CORNERS=ss CHECK_THREADS=$(THREADS) \
	     scripts/check_views_timing.sh $(VIEWS) $(VIEW_TESTS)/driven/views > $$log 2>&1; then \
	  echo "test-views-timing: the model with port drivers passed the check"; exit 1; \
	elif grep -q "over: .*/\(setup\|hold\|max\)/" $$log; then \
	  echo "test-views-timing: caught: $$(grep '^check_views_timing: FAIL ss:' $$log)"; \
	  grep "over: " $$log | head -3; \
	else \
	  echo "test-views-timing: failed without the planted fault, see $$log"; tail -3 $$log; exit 1; \
	fi
test-views-lef: $(VIEWS)/vlsu.lef $(OUT)/final.def
	@mkdir -p $(VIEW_TESTS)
	tclsh tests/cases/lef_pin_moved.tcl $(VIEWS)/vlsu.lef $(VIEW_TESTS)/vlsu_pin_moved.lef
	@log=$(VIEW_TESTS)/lef.log; \
	if CHECK_LEF=$(VIEW_TESTS)/vlsu_pin_moved.lef CHECK_DEF=$(OUT)/final.def $(OPENROAD) scripts/check_lef.tcl > $$log 2>&1; then \
	  echo "test-views-lef: the moved pin passed the check"; exit 1; \
	elif grep -q "misplaced: dc_rresp_data\[0\] on south" $$log; then \
	  echo "test-views-lef: caught: $$(grep 'misplaced: ' $$log | head -1)"; \
	else \
	  echo "test-views-lef: failed without the planted fault, see $$log"; tail -3 $$log; exit 1; \
	fi
test-views-lef-keepout: $(VIEWS)/vlsu.lef $(OUT)/final.odb $(OUT)/final.def
	@mkdir -p $(VIEW_TESTS)
	FAULT_DB=$(OUT)/final.odb FAULT_LEF=$(VIEWS)/vlsu.lef FAULT_OUT=$(VIEW_TESTS) $(OPENROAD) tests/cases/lef_keepout_faults.tcl \
	  > $(VIEW_TESTS)/keepout_faults.log 2>&1 || (tail -20 $(VIEW_TESTS)/keepout_faults.log; exit 1)
	@grep "^faults:" $(VIEW_TESTS)/keepout_faults.log
	@failed=""; \
	for fault in whole_die obstruction_unshaped shape_unblocked; do \
	  case $$fault in \
	    whole_die) pattern="FAIL keepout_open: obstructions below M5 over it: .*M1 M2 M3 M4";; \
	    obstruction_unshaped) pattern="FAIL keepout_obstructions: [1-9][0-9]* .*, first M5 ";; \
	    shape_unblocked) pattern="FAIL keepout_shapes: [1-9][0-9]* ";; \
	  esac; \
	  log=$(VIEW_TESTS)/keepout_$$fault.log; \
	  if CHECK_LEF=$(VIEW_TESTS)/vlsu_$$fault.lef CHECK_DEF=$(OUT)/final.def $(OPENROAD) scripts/check_lef.tcl > $$log 2>&1; then \
	    echo "test-views-lef-keepout: $$fault passed the check"; failed="$$failed $$fault"; \
	  elif grep -q "$$pattern" $$log; then \
	    echo "test-views-lef-keepout: $$fault caught: $$(grep "$$pattern" $$log | head -1)"; \
	  else \
	    echo "test-views-lef-keepout: $$fault failed without the planted fault, see $$log"; tail -3 $$log; \
	    failed="$$failed $$fault"; \
	  fi; \
	done; \
	echo "test-views-lef-keepout: not caught:$${failed:- none}"; \
	[ -z "$$failed" ]

# Functional ECOs, each on the final database of the layout before it: the RTL and bench patches applied in order to
# a copy, the copy synthesized with the release's settings, the changed cones found and copied into the start
# database, placed in the fill and routed. Arguments: name, folder, start folder, patches, block settings, and the
# netlist whose instance names the start's layout keeps (the release's synthesis, or an ECO's final netlist).
define ECO_RULES
.PHONY: $(1)-src $(1) $(1)-synth $(1)-patch $(1)-route $(1)-final $(1)-views
$(1)-src: $(2)/src/design.json
$(2)/src/design.json: design.json eco/design_json.py $(4) $(wildcard rtl/*.sv tb/*.sv)
	@rm -rf $(2)/src
	@mkdir -p $(2)/src
	cp -r rtl tb $(2)/src/
	@for patch_file in $(4); do \
	  echo "$(1)-src: applying $$$$patch_file"; \
	  patch -s -p1 -d $(2)/src < $$$$patch_file || exit 1; \
	done
	python3 eco/design_json.py design.json $(2)/src > $$@

$(1): $(2)/final.gds
$(1)-synth: $(2)/synth.v
$(2)/synth.inputs: $(2)/src/design.json $(TECH)/tech.tcl FORCE
	@$(STAMP) $$@ "QUEUE_DEPTH=$(QUEUE_DEPTH)" $(patsubst rtl/%,$(2)/src/rtl/%,$(RTL)) flow/lib/synth.tcl $(FLOW_BLOCK)/setup.tcl \
	  $(TECH)/tech.tcl
$(2)/synth.v: $(2)/synth.inputs
	FLOW_OUT=$(2) FLOW_RTL="$(patsubst rtl/%,$(2)/src/rtl/%,$(RTL))" yosys -q -l $(2)/synth.log -c flow/lib/synth.tcl
	@grep -E " cells$$$$|Chip area" $(2)/synth.stat

# registers and cones that differ from the start's synthesis, and their copy
$(1)-patch: $(2)/patch.tcl
$(2)/patch.inputs: $(2)/synth.v $(3)/final.v FORCE
	@$(STAMP) $$@ "PREFIX=$$(shell sed -n 's/^set eco(prefix) //p' $(5))" $(6) $(2)/synth.v $(3)/final.v \
	  flow/lib/eco_cones.py $(TECH)/tech.tcl
$(2)/patch.tcl: $(2)/patch.inputs
	set -o pipefail; python3 flow/lib/eco_cones.py --old $(6) --new $(2)/synth.v --layout $(3)/final.v \
	  --prefix $$(shell sed -n 's/^set eco(prefix) //p' $(5)) --scan-out $$(shell sed -n 's/^set block(scan_out) //p' $(FLOW_BLOCK)/setup.tcl) \
	  --liberty $$$$(sed -n 's/^set tech(libs,SS) //p; s/^set tech(macro_lib) //p' $(TECH)/tech.tcl | tr -d '{}') --out $$@ \
	  | tee $(2)/patch.log

# the patch copied into the start's final database, placed in the fill and routed; a try that ends with exit 3
# named a net whose pin lost its access points, and the next try routes it too
$(1)-route: $(2)/route.odb
$(2)/route.inputs: $(2)/patch.tcl $(3)/final.odb FORCE
	@$(STAMP) $$@ "" $(3)/final.odb $(3)/scan_chains.txt $(2)/patch.tcl $(FUNC_SDC) $(LIB_COMMON) flow/lib/timing.tcl \
	  flow/lib/eco_patch.tcl flow/lib/functional_eco.tcl $(5)
$(2)/route.odb $(2)/route.spef $(2)/scan_chains.txt &: $(2)/route.inputs
	@rm -f $(2)/reports/route_retry_nets.txt
	@for attempt in 1 2 3 4 5 6; do \
	  FLOW_OUT=$(2) FLOW_START=$(3)/final.odb FLOW_START_CHAINS=$(3)/scan_chains.txt FLOW_ECO=$(5) \
	    $(OPENROAD) flow/lib/functional_eco.tcl > $(2)/route.log 2>&1; status=$$$$?; \
	  grep "^flow:" $(2)/route.log; \
	  [ $$$$status -eq 3 ] || break; \
	done; \
	[ $$$$status -eq 0 ] || { tail -20 $(2)/route.log; exit 1; }

# timing of the new cells on the extracted routes, fill and the final database
$(1)-final: $(2)/final.odb
$(2)/final.inputs: $(2)/route.odb FORCE
	@$(STAMP) $$@ "" $(2)/route.odb $(2)/route.spef $(FUNC_SDC) $(LIB_COMMON) flow/lib/timing.tcl flow/lib/eco_patch.tcl \
	  flow/lib/functional_eco_final.tcl $(5)
$(2)/final.odb $(2)/final.def $(2)/final.v &: $(2)/final.inputs
	FLOW_OUT=$(2) FLOW_START=$(3)/final.odb FLOW_START_CHAINS=$(3)/scan_chains.txt FLOW_ECO=$(5) \
	  $(OPENROAD) flow/lib/functional_eco_final.tcl > $(2)/final.log 2>&1 || (tail -20 $(2)/final.log; exit 1)
	@grep "^flow:" $(2)/final.log

# GDS of the patched layout
$(2)/final.gds.inputs: $(2)/final.odb FORCE
	@$(STAMP) $$@ "" $(2)/final.def $(TECH)/tech.tcl flow/lib/stream.py $(LAYER_MAP)
$(2)/final.gds: $(2)/final.gds.inputs
	klayout -zz -r flow/lib/stream.py -rd tech_file=$(LAYER_MAP) -rd setup=$(TECH)/tech.tcl -rd empty="$(EMPTY_CELLS)" \
	  -rd def_file=$(2)/final.def -rd top=vlsu -rd out=$$@ > $(2)/gds.log 2>&1 || (tail -20 $(2)/gds.log; exit 1)
	@grep "^stream:" $(2)/gds.log

# hand-off views of the patched layout
$(1)-views: $(addprefix $(2)/views/,$(VIEW_NAMES)) $(2)/views_logs/timing.pass $(2)/views_logs/lef.pass
$(call VIEW_RULES,$(2))
endef

# ECO 1 on release 1.2 adds the store bit of the error record. ECO 2 on ECO 1 sends a lost error's overrun on its own.
ECO_OUT := build/vlsu_eco1
ECO2_OUT := build/vlsu_eco2
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl2.patch $(wildcard eco/tb2.patch)
$(eval $(call ECO_RULES,eco1,$(ECO_OUT),$(OUT),$(ECO_PATCHES),$(FLOW_BLOCK)/eco1.tcl,$(OUT)/synth.v))
$(eval $(call ECO_RULES,eco2,$(ECO2_OUT),$(ECO_OUT),$(ECO2_PATCHES),$(FLOW_BLOCK)/eco2.tcl,$(ECO_OUT)/final.v))
.PHONY: eco-src
eco-src: eco1-src

# layout picture for the README
image: runs/vlsu_layout.png
runs/vlsu_layout.png: $(OUT)/final.gds $(OUT)/final.def flow/lib/picture.py
	klayout -zz -r flow/lib/picture.py -rd gds=$(OUT)/final.gds -rd deff=$(OUT)/final.def \
	  -rd lefs="$$(sed -n 's/^set tech(macro_lef) //p' $(TECH)/tech.tcl | tr -d '{}')" -rd out=$@

# layout picture of ECO 1 for the README
.PHONY: eco1-image
eco1-image: runs/vlsu_eco1_layout.png
runs/vlsu_eco1_layout.png: $(ECO_OUT)/final.gds $(ECO_OUT)/final.def flow/lib/picture.py
	klayout -zz -r flow/lib/picture.py -rd gds=$(ECO_OUT)/final.gds -rd deff=$(ECO_OUT)/final.def \
	  -rd lefs="$$(sed -n 's/^set tech(macro_lef) //p' $(TECH)/tech.tcl | tr -d '{}')" -rd out=$@

# layout picture of ECO 2 for the README
.PHONY: eco2-image
eco2-image: runs/vlsu_eco2_layout.png
runs/vlsu_eco2_layout.png: $(ECO2_OUT)/final.gds $(ECO2_OUT)/final.def flow/lib/picture.py
	klayout -zz -r flow/lib/picture.py -rd gds=$(ECO2_OUT)/final.gds -rd deff=$(ECO2_OUT)/final.def \
	  -rd lefs="$$(sed -n 's/^set tech(macro_lef) //p' $(TECH)/tech.tcl | tr -d '{}')" -rd out=$@

# Sign-off of the delivered layout, ECO 2's, from its GDS, then its own checks
.PHONY: signoff-all
signoff: $(ECO2_OUT)/final.gds eco2-views
	@test -f scripts/checks.mk || (echo "signoff: scripts/checks.mk is missing, the own checks cannot run"; exit 1)
	@mkdir -p build/signoff
	signoff run signoff/vlsu_eco2.toml -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff/vlsu-eco2.log 2>&1; status=$$?; \
	  tail -3 build/signoff/vlsu-eco2.log; \
	  $(MAKE) --no-print-directory own-checks-eco2; checks=$$?; \
	  echo "signoff: vlsu-eco2 sign-off exit $$status, own checks exit $$checks"; \
	  [ $$status -eq 0 ] && [ $$checks -eq 0 ]

# Sign-off of every layout in the chain, release 1.2, ECO 1 and ECO 2, side by side on a third of the threads each,
# then the own checks of each
THIRD_THREADS = $(shell echo $$(( ($(THREADS) + 2) / 3 )))
signoff-all: $(OUT)/final.gds views $(ECO_OUT)/final.gds eco1-views $(ECO2_OUT)/final.gds eco2-views
	@test -f scripts/checks.mk || (echo "signoff-all: scripts/checks.mk is missing, the own checks cannot run"; exit 1)
	@mkdir -p build/signoff
	for config in vlsu vlsu_eco1 vlsu_eco2; do \
	  signoff run signoff/$$config.toml -j $(THIRD_THREADS) $(SIGNOFF_ARGS) > build/signoff/$$config.log 2>&1 & \
	  pids="$$pids $$config:$$!"; \
	done; \
	failed=""; \
	for entry in $$pids; do wait $${entry#*:} || failed="$$failed $${entry%%:*}"; done; \
	for config in vlsu vlsu_eco1 vlsu_eco2; do tail -3 build/signoff/$$config.log; done; \
	for target in own-checks own-checks-eco1 own-checks-eco2; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "signoff-all: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# own floorplan and scan checks on the placed design
check-floorplan: $(OUT)/global_place.odb
	FLOW_CHECK_DB=$(OUT)/global_place.odb FLOW_CHAINS=$(OUT)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

# the check must catch a turned macro, a cell in the keep-out and a pin on the wrong edge
test-checks: $(OUT)/global_place.odb
	@mkdir -p build/tests
	$(OPENROAD) tests/cases/floorplan_faults.tcl > build/tests/floorplan_faults.log 2>&1 || (tail -20 build/tests/floorplan_faults.log; exit 1)
	@for fault in macro_turned cell_in_keepout pin_on_wrong_edge; do \
	  if FLOW_CHECK_DB=build/tests/$$fault.odb FLOW_CHAINS=$(OUT)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl \
	       > build/tests/$$fault.log 2>&1; then \
	    echo "test-checks: $$fault passed the check"; exit 1; \
	  else \
	    echo "test-checks: $$fault caught: $$(grep '^check: FAIL' build/tests/$$fault.log | head -1)"; \
	  fi; \
	done

# the flow must stop on unmatched or missing constraints, an illegal macro and an open supply
test-flow-guards: $(OUT)/floorplan.odb
	@mkdir -p build/tests
	$(OPENROAD) tests/cases/flow_guards.tcl

# drop estimate of a candidate grid on the placed design, to rank candidates before a sign-off run
GRID_PDN ?= $(FLOW_BLOCK)/pdn.tcl
GRID_OUT ?= build/grid_trial
grid-trial: $(OUT)/global_place.odb
	@mkdir -p $(GRID_OUT)
	GRID_DB=$(OUT)/global_place.odb GRID_PDN=$(GRID_PDN) GRID_OUT=$(GRID_OUT) $(OPENROAD) scripts/grid_trial.tcl \
	  > $(GRID_OUT)/grid.log 2>&1 || (tail -20 $(GRID_OUT)/grid.log; exit 1)
	@grep -E "^grid:|Worstcase IR|Percentage drop|^Net" $(GRID_OUT)/grid.log

# sign-off of constraints and taps before routing
early: $(OUT)/global_place.odb
	signoff run signoff/vlsu.toml --early $(OUT)/global_place.odb

ci-flow: check-floorplan early

# cell count for each queue depth
synth-depths: $(TECH)/tech.tcl
	@for depth in $(DEPTHS); do \
	  mkdir -p $(OUT)/depth_$$depth; \
	  FLOW_OUT=$(OUT)/depth_$$depth QUEUE_DEPTH=$$depth yosys -q -l $(OUT)/depth_$$depth/synth.log -c flow/lib/synth.tcl || exit 1; \
	  echo "QUEUE_DEPTH $$depth: $$(grep -E ' cells$$' $(OUT)/depth_$$depth/synth.stat | awk '{print $$1}') cells"; \
	done

# protocol models, outside CI
model:
	$(MAKE) -C model

model-faults:
	$(MAKE) -C model faults

# continuous integration, the README's test command
ci:
	scripts/ci.sh

clean:
	rm -rf $(OUT) $(TECH) build/tests

FORCE:

-include scripts/checks.mk
