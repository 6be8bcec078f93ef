# Own checks of what sign-off does not measure

CHECK_FINAL_DB ?= build/vlsu/final.odb
CHECK_PLACE_DB ?= build/vlsu/place.odb
CHECK_CTS_DB ?= build/vlsu/cts.odb
CHECK_ROUTE_DB ?= build/vlsu/global_route.odb
CHECK_SPEF ?=
CHECK_CHAINS ?= build/vlsu/scan_chains.txt
CHECK_SELFTEST_DB ?= $(CHECK_FINAL_DB)
CHECK_STAGES ?= place=$(CHECK_PLACE_DB) cts=$(CHECK_CTS_DB) global_route=$(CHECK_ROUTE_DB)

CHECK_STAGE_MARGINS ?= yes
CHECK_STAGE_REASON ?=

.PHONY: own-checks own-checks-eco1 own-checks-eco2 own-checks-selftest own-rc-fit own-correlation-classes

# run every own check, report each verdict, fail if any failed
own-checks:
	@failed=""; \
	scripts/check_vt_mix.sh $(CHECK_FINAL_DB) || failed="$$failed vt_mix"; \
	scripts/check_clock_slew.sh $(CHECK_FINAL_DB) $(CHECK_SPEF) || failed="$$failed clock_slew"; \
	scripts/check_clock_skew.sh $(CHECK_FINAL_DB) $(CHECK_SPEF) || failed="$$failed clock_skew"; \
	scripts/check_scan_shift.py $(CHECK_FINAL_DB) --chains $(CHECK_CHAINS) --out $${CHECK_OUT:-build/checks}/scan_shift \
	  || failed="$$failed scan_shift"; \
	scripts/check_correlation.sh $(CHECK_FINAL_DB) $(CHECK_SPEF) || failed="$$failed correlation"; \
	$(if $(filter no,$(CHECK_STAGE_MARGINS)),echo "stage_margins: not judged: $(CHECK_STAGE_REASON)"; ,\
	scripts/check_stage_margins.py $(CHECK_FINAL_DB) $(CHECK_STAGES) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  || failed="$$failed stage_margins";) \
	echo "own-checks: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# The same checks on the layout of each ECO, in a folder of their own. The stage margins judge the estimates of the
# full flow's stages, which the ECO does not run again.
own-checks-eco1:
	@CHECK_OUT=build/checks/eco1 $(MAKE) --no-print-directory own-checks CHECK_FINAL_DB=build/vlsu_eco1/final.odb \
	  CHECK_CHAINS=build/vlsu_eco1/scan_chains.txt CHECK_STAGE_MARGINS=no \
	  CHECK_STAGE_REASON="the ECO reruns none of the full flow's stages, whose estimates the margins judge"

own-checks-eco2:
	@CHECK_OUT=build/checks/eco2 $(MAKE) --no-print-directory own-checks CHECK_FINAL_DB=build/vlsu_eco2/final.odb \
	  CHECK_CHAINS=build/vlsu_eco2/scan_chains.txt CHECK_STAGE_MARGINS=no \
	  CHECK_STAGE_REASON="the ECO reruns none of the full flow's stages, whose estimates the margins judge"

# Layer RC fitted to the extraction of the final layout. The flow sources flow/vlsu/layer_rc.tcl, written so:
#   make own-rc-fit RC_RUN=NAME RC_OUT=flow/vlsu/layer_rc.tcl
RC_OUT ?= build/checks/layer_rc_fitted.tcl
RC_RUN ?=
own-rc-fit:
	@spef="$(CHECK_SPEF)"; \
	[ -n "$$spef" ] || spef=$$(bash -c 'CHECK_NAME=own-rc-fit; source scripts/check_env.sh; check_spef $(CHECK_FINAL_DB)'); \
	[ -n "$$spef" ] || { echo "own-rc-fit: FAIL no extraction of $(CHECK_FINAL_DB)"; exit 1; }; \
	echo "own-rc-fit: global route of $(CHECK_FINAL_DB) and its length on each layer"; \
	FLOW_TECH=build/tech/tech.tcl FLOW_LIB=flow/lib FLOW_BLOCK=flow/vlsu CHECK_NAME=rc_fit_lengths CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_TABLE=build/checks/rc_fit_lengths.tsv CHECK_LAYERS="M2 M3 M4 M5 M6 M7" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/rc_fit_lengths.tcl > build/checks/rc_fit_lengths.log 2>&1 \
	  || { tail -5 build/checks/rc_fit_lengths.log; echo "own-rc-fit: FAIL no global-route lengths"; exit 1; }; \
	scripts/check_rc_fit.py $(CHECK_FINAL_DB) "$$spef" --lengths build/checks/rc_fit_lengths.tsv --out $(RC_OUT) \
	  $(if $(RC_RUN),--run $(RC_RUN))

# Each check must fail on its bad input, and for the planted reason.
own-checks-selftest:
	@rm -rf build/tests/own_checks
	@mkdir -p build/tests/own_checks
	@failed=""; \
	expect_fail() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if "$$@" > build/tests/own_checks/$$name.log 2>&1; then \
	    echo "own-checks-selftest: $$name passed its bad input"; failed="$$failed $$name"; \
	  elif grep -q -- "$$pattern" build/tests/own_checks/$$name.log; then \
	    echo "own-checks-selftest: $$name caught: $$(grep -- "$$pattern" build/tests/own_checks/$$name.log | head -1)"; \
	  else \
	    echo "own-checks-selftest: $$name failed without the planted fault, see build/tests/own_checks/$$name.log"; \
	    tail -3 build/tests/own_checks/$$name.log; failed="$$failed $$name"; \
	  fi; \
	}; \
	fault() { \
	  CHECK_DB=$(CHECK_SELFTEST_DB) CHECK_FAULTS=build/tests/own_checks CHECK_FAULT=$$1 \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/own_check_faults.tcl \
	    > build/tests/own_checks/fault_$$1.log 2>&1; \
	}; \
	fault slvt_heavy || failed="$$failed fault_slvt_heavy"; \
	expect_fail vt_mix "FAIL SLVT" scripts/check_vt_mix.sh build/tests/own_checks/slvt_heavy.odb; \
	fault clock_weak || failed="$$failed fault_clock_weak"; \
	expect_fail clock_slew "flop  *[0-9]* pins,  *[1-9][0-9]* over" env CHECK_CORNERS=SS CHECK_MODES=func CHECK_OUT=build/tests/own_checks \
	  scripts/check_clock_slew.sh build/tests/own_checks/clock_weak.odb $(CHECK_SPEF); \
	fault port_late || failed="$$failed fault_port_late"; \
	expect_fail clock_skew "miss: .*port registers" env CHECK_CORNERS=FF CHECK_MODES=func CHECK_OUT=build/tests/own_checks \
	  scripts/check_clock_skew.sh build/tests/own_checks/port_late.odb $(CHECK_SPEF); \
	expect_fail scan_shift "FAIL 1 of 16 chains do not shift: \[9\]" scripts/check_scan_shift.py tests/cases/scan_shift_broken.v \
	  --chains tests/cases/scan_shift_broken_chains.txt --out build/tests/own_checks/scan_shift; \
	expect_fail correlation "over: " env CHECK_OUT=build/tests/own_checks \
	  scripts/check_correlation.sh $(CHECK_SELFTEST_DB) "$(CHECK_SPEF)" tests/cases/layer_rc_scaled.tcl; \
	expect_fail stage_margins "escaped: u_a.q_reg/D" scripts/check_stage_margins.py tests/cases/stage_margins/final.tsv \
	  cts=tests/cases/stage_margins/cts.tsv --tables --cts-margin 30 --out build/tests/own_checks/stage_margins; \
	expect_fail integration_tables "holds no figure clock_arrival" env CHECK_OUT=build/tests/own_checks \
	  scripts/integration_tables.sh --run selftest $(CHECK_SELFTEST_DB) $(dir $(CHECK_SELFTEST_DB))views \
	  tests/cases/report_without_clocks.json; \
	expect_fail correlation_classes "unparsed line" scripts/correlation_classes.py \
	  tests/cases/correlation_stages_unparsed.tsv tests/cases/correlation_stages_unparsed.tsv \
	  tests/cases/correlation_stages_unparsed.tsv; \
	echo "own-checks-selftest: not caught or not run:$${failed:- none}"; \
	[ -z "$$failed" ]

# The correlation paths of the last own-checks run, stage by stage under the estimate and the extraction, and the
# estimate's error by load count, driver strength and routed length (scripts/correlation_classes.py).
CLASSES_OUT ?= build/checks/correlation_classes
CLASSES_OVER ?=
own-correlation-classes:
	@mkdir -p $(CLASSES_OUT)
	@[ -s build/checks/correlation_paths.tsv ] || { echo "own-correlation-classes: FAIL no path table (make own-checks)"; exit 1; }
	@spef="$(CHECK_SPEF)"; \
	[ -n "$$spef" ] || spef=$$(bash -c 'CHECK_NAME=own-correlation-classes; source scripts/check_env.sh; check_spef $(CHECK_FINAL_DB)'); \
	[ -n "$$spef" ] || { echo "own-correlation-classes: FAIL no extraction of $(CHECK_FINAL_DB)"; exit 1; }; \
	for kind in estimate extracted; do \
	  if [ $$kind = estimate ]; then parasitics="CHECK_ESTIMATE=global_route"; else parasitics="CHECK_SPEF=$$spef"; fi; \
	  env FLOW_TECH=build/tech/tech.tcl FLOW_LIB=flow/lib FLOW_BLOCK=flow/vlsu CHECK_NAME=correlation_nets \
	    CHECK_DB=$(CHECK_FINAL_DB) CHECK_TABLE=build/checks/correlation_paths.tsv \
	    CHECK_STAGES=$(CLASSES_OUT)/$$kind.tsv $$parasitics \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/correlation_nets.tcl \
	    > $(CLASSES_OUT)/$$kind.log 2>&1 & \
	done; \
	wait; \
	for kind in estimate extracted; do \
	  grep "^correlation_nets: " $(CLASSES_OUT)/$$kind.log; \
	  grep -q "^correlation_nets: [0-9]* stages" $(CLASSES_OUT)/$$kind.log \
	    || { echo "own-correlation-classes: FAIL no stage table under the $$kind"; exit 1; }; \
	done; \
	scripts/correlation_classes.py $(CLASSES_OUT)/estimate.tsv $(CLASSES_OUT)/extracted.tsv $(dir $(CHECK_FINAL_DB))final.def \
	  $(if $(CLASSES_OVER),--over '$(CLASSES_OVER)') | tee $(CLASSES_OUT)/classes.txt
