# Capture and calibration requests that meet the LMS commit at 1.0 ns, on
# release 1.0's RTL and bench classes and on ECO 2's
#
# The run is a top module of its own on the bench's classes. Each RTL runs
# twice, with hclk drifting 4 ps a period from two phases, because without
# drift every request falls at the same distance modulo four from the
# commit.

.PHONY: commit-run commit-run-test

COMMIT_DIR   = build/commit_run
COMMIT_TB    = tests/commit/dcal_commit_tb.sv
COMMIT_UP    = +hclk_phase_ns=0.371 +hclk_drift_ps=4
COMMIT_DOWN  = +hclk_phase_ns=0.629 +hclk_drift_ps=-4
COMMIT_LOGS  = release/up release/down eco2/up eco2/down
COMMIT_FLAGS = --binary --timing --x-initial unique --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style -Wno-SPECIFYIGN -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_commit_tb -o bench

# The bench's classes without its top module
COMMIT_CLASSES = $(filter-out %/dcal_tb.sv,$(shell python3 -c "import json; \
	print(' '.join(json.load(open('$(1)'))['bench']['files']))"))
COMMIT_ECO2_DESIGN = eco/dcal_lp_eco2.json
COMMIT_ECO2_RTL    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(COMMIT_ECO2_DESIGN)'))['files']))")

# $(call COMMIT_BUILD,NAME,RTL FILES,CLASS FILES)
define COMMIT_BUILD
	rm -rf $(COMMIT_DIR)/$(1)/obj
	mkdir -p $(COMMIT_DIR)/$(1)
	$(VERILATOR) $(COMMIT_FLAGS) -Mdir $(COMMIT_DIR)/$(1)/obj $(SIM_CELLS) $(SRAM_MODELS) $(2) $(3) $(COMMIT_TB) \
		> $(COMMIT_DIR)/$(1)/build.log 2>&1 || { tail -20 $(COMMIT_DIR)/$(1)/build.log; exit 1; }
endef

commit-run: dcal_lp_eco2-src $(SIM_CELLS) $(SRAM_MODELS)
	rm -f $(COMMIT_DIR)/report.txt
	$(call COMMIT_BUILD,release,$(RTL),$(call COMMIT_CLASSES,design.json))
	$(call COMMIT_BUILD,eco2,$(COMMIT_ECO2_RTL),$(call COMMIT_CLASSES,$(COMMIT_ECO2_DESIGN)))

	for log in $(COMMIT_LOGS); do \
		case $$log in */up) run='$(COMMIT_UP)' ;; *) run='$(COMMIT_DOWN)' ;; esac; \
		rm -f $(COMMIT_DIR)/$$log.rc; \
		{ $(COMMIT_DIR)/$${log%/*}/obj/bench $$run > $(COMMIT_DIR)/$$log.log 2>&1; \
			echo $$? > $(COMMIT_DIR)/$$log.rc; } & \
	done; wait
	for log in $(COMMIT_LOGS); do \
		file=$(COMMIT_DIR)/$$log.log; \
		test "$$(cat $(COMMIT_DIR)/$$log.rc 2>/dev/null)" = 0 \
			&& test "$$(grep '^BENCH' $$file | tail -1)" = "BENCH PASS" \
			&& ! grep -q '^MISMATCH\|%Error' $$file \
			&& test "$$(grep -c '^commit table: *-*[0-9]' $$file)" = 16 \
			|| { echo "FAIL commit run $$log, see $$file"; grep '^MISMATCH\|^BENCH\|%Error' $$file | head; exit 1; }; \
	done
	for log in $(COMMIT_LOGS); do \
		case $$log in release/*) echo "Release 1.0 RTL and bench" ;; *) echo "ECO 2 RTL and bench" ;; esac; \
		sed -n 's/^commit table: //p' $(COMMIT_DIR)/$$log.log; \
		echo; \
	done > $(COMMIT_DIR)/report.txt
	cat $(COMMIT_DIR)/report.txt
	@echo "commit-run: every request before the LMS commit got ERROR and every one after it OKAY, on both RTLs"

# A register file that takes a request while the LMS engine still writes its
# set, up to 30 cycles before the commit, must fail the run, and only with
# requests accepted before the commit. The run goes on past its usual limit
# of mismatches so that its table shows every distance.
commit-run-test: $(SIM_CELLS) $(SRAM_MODELS)
	rm -rf $(COMMIT_DIR)/bad
	mkdir -p $(COMMIT_DIR)/bad/rtl
	cp $(RTL) $(COMMIT_DIR)/bad/rtl/
	patch -s -d $(COMMIT_DIR)/bad -p1 < tests/cases/lms_request_before_commit.patch
	$(call COMMIT_BUILD,bad,$(addprefix $(COMMIT_DIR)/bad/,$(RTL)),$(call COMMIT_CLASSES,design.json))
	! $(COMMIT_DIR)/bad/obj/bench $(COMMIT_UP) +max_errors=1000 > $(COMMIT_DIR)/bad/up.log 2>&1
	grep -q "^BENCH FAIL: [0-9]* mismatches, 0 bus faults$$" $(COMMIT_DIR)/bad/up.log
	! grep -q "^BENCH PASS" $(COMMIT_DIR)/bad/up.log
	grep -q "^MISMATCH \[commit\] .* accepted in input cycle [0-9]*, before the LMS commit in [0-9]*$$" \
		$(COMMIT_DIR)/bad/up.log
	! { grep "^MISMATCH" $(COMMIT_DIR)/bad/up.log \
		| grep -qv "^MISMATCH \[commit\] .* accepted in input cycle [0-9]*, before the LMS commit in [0-9]*$$"; }
	grep -Eq "^commit table: +-1 +before +OKAY [0-9]+ +OKAY [0-9]+ *$$" $(COMMIT_DIR)/bad/up.log
	grep -m 3 "^MISMATCH" $(COMMIT_DIR)/bad/up.log
	sed -n 's/^commit table: //p' $(COMMIT_DIR)/bad/up.log
	grep "^BENCH FAIL" $(COMMIT_DIR)/bad/up.log
	@echo "commit-run-test: the run fails on a register file that takes requests before the LMS commit"
