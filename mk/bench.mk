# bench runs outside CI, on the RTL: restart, rejoin and join over many seeds
BENCH ?= build/bench
BENCH_SEEDS ?= $(shell seq 1 50)
BENCH_SEED_TESTS ?= restart rejoin join
BENCH_JOBS ?= 8
# extra plusargs of every seed run, for the settings of one test
BENCH_PLUSARGS ?=
BENCH_SRAM_MODELS = $(foreach m,$(SRAMS),$(SRAM_DIR)/verilog/$(m).v) $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_DESIGN ?= lal_top
BENCH_TB ?= tb
BENCH_SOURCES =
BENCH_FILES = $(abspath $(call design_key,$(BENCH_DESIGN),["files"]) $(call design_key,$(BENCH_DESIGN),["bench"]["files"])) \
  $(BENCH_SRAM_MODELS) $(CELL_MODELS)

# a seed passes when the run exits cleanly and its last line is BENCH PASS. The lane writer's overrun
# assertion fires in the first nanosecond, before rst_n falls, on flops that are still unknown: such
# messages are counted apart, and any later one fails the seed.
define bench_verdict
status=PASS; \
if [ $$rc -ne 0 ] || [ "$$(tail -n 1 $(1))" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(1); then status=FAIL; fi; \
late=$$(awk '/immediate assertion failed|ProcAssertFail/ { pending = 1; next } \
  pending && /Time:/ { if ($$2 + 0 >= 1000) late++; pending = 0 } END { print late + 0 }' $(1)); \
if [ $$late -ne 0 ]; then status=FAIL; fi; \
first_line=; \
if [ $$status = FAIL ]; then first_line=$$(grep -m 1 -E 'BENCH FAIL|ERROR|%Error|assertion failed' $(1) || tail -n 1 $(1)); fi; \
echo "$(2): $$status$${first_line:+ ($$first_line)}"
endef

.PHONY: bench-seeds
bench-seeds: $(BENCH_SOURCES)
	rm -rf $(BENCH)/seeds
	mkdir -p $(BENCH)/seeds
	$(call sim_list,$(BENCH)/seeds/files.f,$(BENCH_FILES),$(abspath $(BENCH_TB)),rtl)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(BENCH_JOBS) TOOL_THREADS=1 \
	  $(foreach test,$(BENCH_SEED_TESTS),$(foreach seed,$(BENCH_SEEDS),$(BENCH)/seeds/$(test)-$(seed).verdict)); \
	echo "wall time $$(( $$(date +%s) - start )) s for $(words $(BENCH_SEEDS)) seeds of $(BENCH_SEED_TESTS), $(BENCH_JOBS) jobs of 1 thread"; \
	failed=0; \
	for test in $(BENCH_SEED_TESTS); do \
	  passed=$$(cat $(BENCH)/seeds/$$test-*.verdict | grep -c ': PASS' || true); \
	  echo "$$test: $$passed of $(words $(BENCH_SEEDS)) seeds pass"; \
	  failed=$$(( failed + $(words $(BENCH_SEEDS)) - passed )); \
	done; \
	test $$failed -eq 0

$(BENCH)/seeds/%.verdict:
	@test=$(firstword $(subst -, ,$*)); seed=$(lastword $(subst -, ,$*)); \
	rc=0; ( $(call simulate,$(BENCH)/seeds/files.f,lal_tb,$(BENCH)/seeds/$*.log,+test=$$test +seed=$$seed $(BENCH_PLUSARGS)) ) > /dev/null || rc=$$?; \
	$(call bench_verdict,$(BENCH)/seeds/$*.log,$$test seed $$seed) | tee $@

# the same bench with the probe top, for runs that measure inside the design
BENCH_PROBE_FILES = $(BENCH_FILES) $(abspath $(BENCH_TB)/lal_probe_tb.sv)

$(BENCH)/probe/files.f: $(BENCH_SOURCES) FORCE
	mkdir -p $(@D)
	$(call sim_list,$@,$(BENCH_PROBE_FILES),$(abspath $(BENCH_TB)),rtl)

# a restarted lane's lane_up rise at every phase from 40 cycles before to 40 after a set of the group, with the
# lane 1 to 31 entries behind and ahead, at 5.15625 Gbaud; the full sweep runs in four parts side by side
BENCH_JOIN_PARTS ?= -31:-16 -15:-1 1:15 16:31
BENCH_JOIN_CI_PARTS ?= -2:2:1 -31:31:10

.PHONY: bench-join-phase bench-join-phase-ci
bench-join-phase: $(BENCH)/probe/files.f
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BENCH_JOIN_RUN="$(BENCH_JOIN_PARTS)" bench-join-run

bench-join-phase-ci: $(BENCH)/probe/files.f
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BENCH_JOIN_RUN="$(BENCH_JOIN_CI_PARTS)" bench-join-run

bench-join-run:
	rm -rf $(BENCH)/join
	mkdir -p $(BENCH)/join
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(BENCH_JOBS) TOOL_THREADS=1 \
	  $(foreach part,$(BENCH_JOIN_RUN),$(BENCH)/join/lags$(part).verdict); \
	echo "wall time $$(( $$(date +%s) - start )) s"; \
	grep -h -E '^JOIN' $(BENCH)/join/*.log | grep -v 'every phase'; \
	! grep -q ': FAIL' $(BENCH)/join/*.verdict

$(BENCH)/join/lags%.verdict:
	@lag_first=$(word 1,$(subst :, ,$*)); lag_last=$(word 2,$(subst :, ,$*)); \
	lag_step=$(or $(word 3,$(subst :, ,$*)),1); \
	rc=0; ( $(call simulate,$(BENCH)/probe/files.f,lal_probe_tb,$(BENCH)/join/lags$*.log,+test=joinphase +seed=1 \
	  +lag_first=$$lag_first +lag_last=$$lag_last +lag_step=$$lag_step) ) > /dev/null || rc=$$?; \
	$(call bench_verdict,$(BENCH)/join/lags$*.log,join sweep lags $$lag_first to $$lag_last step $$lag_step) | tee $@

# read latency and throughput by packet length with pkt_ready high, back-to-back packets, at 5.15625 Gbaud in 64b/66b
# and 2.5 Gbaud in 8b/10b. The bands split at the shortest length that the bus carries at one beat a cycle (15 and 6
# data bytes) and at its densest lengths. A band inside that set fails when a lane overflows or restarts; one outside
# it may overflow, and its figures then run up to the lane's fall. A beat later than 6 cycles is printed, not failed
# (packets under 94 data bytes, design review row R8). 64b/66b packets carry at least the 7 data bytes of the start block.
BENCH_LATENCY_BANDS ?= 1:7:14 1:15:22 1:23:31 1:32:38 1:39:63 1:64:93 1:94:300 0:1:5 0:6:31 0:32:63 0:64:93 0:94:300
# a sink that drops pkt_ready (+ready_percent=N of cycles high, or +ready_gap=K for one low cycle in K) and lane 3
# trailing by +skew=N entries more, for probes; the seed and the measured cycles of every band
BENCH_LATENCY_PLUSARGS ?=
BENCH_LATENCY_SEED ?= 1
BENCH_LATENCY_MEASURE ?= 20000

.PHONY: bench-latency
bench-latency: $(BENCH)/probe/files.f
	rm -rf $(BENCH)/latency
	mkdir -p $(BENCH)/latency
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(BENCH_JOBS) TOOL_THREADS=1 \
	  $(foreach band,$(BENCH_LATENCY_BANDS),$(BENCH)/latency/band$(band).verdict); \
	echo "wall time $$(( $$(date +%s) - start )) s, $(BENCH_JOBS) jobs of 1 thread"; \
	for band in $(BENCH_LATENCY_BANDS); do grep -h '^LATENCY' $(BENCH)/latency/band$$band.log; done; \
	! grep -q ': FAIL' $(BENCH)/latency/*.verdict

$(BENCH)/latency/band%.verdict:
	@coding=$(word 1,$(subst :, ,$*)); shortest=$(word 2,$(subst :, ,$*)); longest=$(word 3,$(subst :, ,$*)); \
	rc=0; ( $(call simulate,$(BENCH)/probe/files.f,lal_probe_tb,$(BENCH)/latency/band$*.log,+test=latency +seed=$(BENCH_LATENCY_SEED) \
	  +coding=$$coding +min_length=$$shortest +max_length=$$longest +measure=$(BENCH_LATENCY_MEASURE) $(BENCH_LATENCY_PLUSARGS)) ) > /dev/null || rc=$$?; \
	$(call bench_verdict,$(BENCH)/latency/band$*.log,latency coding $$coding lengths $$shortest to $$longest) | tee $@

# the sinkdrop test in its long form: back-to-back 64b/66b packets under a sink low on a random share of cycles,
# SINKDROP_CYCLES of 94 to 300 data bytes (25% low) and half as many of 65 to 93 (15% low), for every seed and every
# ROT_POSITIONS of the list. A value other than 32 runs a copy of lal_top with that default. The simulator goes on after a
# failed assertion, so a run that fires still ends with its bench verdict, and the verdict line counts the firings.
SINKDROP_SEEDS ?= 1 2 3 4 5 6
SINKDROP_CYCLES ?= 120000
SINKDROP_POSITIONS ?= 32 8

$(BENCH)/sinkdrop/rot%/files.f: FORCE
	mkdir -p $(@D)
	sed 's/parameter int ROT_POSITIONS = 32/parameter int ROT_POSITIONS = $*/' rtl/top/lal_top.sv > $(@D)/lal_top.sv
	grep -q 'parameter int ROT_POSITIONS = $*$$' $(@D)/lal_top.sv
	$(call sim_list,$@,$(subst $(abspath rtl/top/lal_top.sv),$(abspath $(@D)/lal_top.sv),$(BENCH_FILES)),$(abspath $(BENCH_TB)),rtl)

.PHONY: bench-sinkdrop
bench-sinkdrop: $(foreach positions,$(SINKDROP_POSITIONS),$(BENCH)/sinkdrop/rot$(positions)/files.f)
	rm -f $(BENCH)/sinkdrop/rot*/*.verdict
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(BENCH_JOBS) TOOL_THREADS=1 \
	  $(foreach positions,$(SINKDROP_POSITIONS),$(foreach seed,$(SINKDROP_SEEDS),$(BENCH)/sinkdrop/rot$(positions)/$(seed).verdict)); \
	echo "wall time $$(( $$(date +%s) - start )) s, $(BENCH_JOBS) jobs of 1 thread"; \
	! grep -q ': FAIL' $(BENCH)/sinkdrop/rot*/*.verdict

$(BENCH)/sinkdrop/rot%.verdict:
	@positions=$(*D); seed=$(*F); log=$(@:.verdict=.log); \
	rc=0; ( $(call simulate,$(@D)/files.f,lal_tb,$$log,+test=sinkdrop +seed=$$seed +sinkdrop_cycles=$(SINKDROP_CYCLES)) ) > /dev/null || rc=$$?; \
	fired=$$(grep -c 'Scope: .*\.read_latency$$' $$log || true); \
	first=$$(grep -m 1 'Scope: .*\.read_latency$$' $$log | awk '{ print $$2 / 1000 " ns" }'); \
	verdict=$$($(call bench_verdict,$$log,sinkdrop ROT_POSITIONS $$positions seed $$seed)); \
	echo "$$verdict; read_latency fired $$fired times$${first:+, first at $$first}" | tee $@

# cycle trace of the read path on the trace top: back-to-back packets at the fastest rate of the coding
# (1 for 64b/66b, 0 for 8b/10b), one run for each band SHORTEST:LONGEST of data bytes. Every cycle from
# BENCH_TRACE_FROM to BENCH_TRACE_TO is printed, and the counts cover the measured cycles up to the first lane
# that goes down. A run whose lanes overflow still gives its counts; a run without them fails.
BENCH_TRACE_CODING ?= 1
BENCH_TRACE_BANDS ?= 7:31 32:63 7:7 15:15 23:23 31:31 33:33 40:40
BENCH_TRACE_MEASURE ?= 3000
BENCH_TRACE_FROM ?= 1200
BENCH_TRACE_TO ?= 1260

$(BENCH)/trace/files.f: $(BENCH_SOURCES) FORCE
	mkdir -p $(@D)
	$(call sim_list,$@,$(BENCH_PROBE_FILES) $(abspath $(BENCH_TB)/lal_trace_tb.sv),$(abspath $(BENCH_TB)),rtl)

.PHONY: bench-trace
bench-trace: $(BENCH)/trace/files.f
	rm -f $(BENCH)/trace/*.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(BENCH_JOBS) TOOL_THREADS=1 \
	  $(foreach band,$(BENCH_TRACE_BANDS),$(BENCH)/trace/band$(band).log)
	@for band in $(BENCH_TRACE_BANDS); do \
	  log=$(BENCH)/trace/band$$band.log; \
	  echo "== $$band: $$(grep -h '^LATENCY RATE' $$log || echo 'no rate printed')"; \
	  grep -h -E '^TRACE (COUNT|SLOTS|BEATS)' $$log; \
	  grep -q -E '^TRACE COUNT .* [1-9][0-9]* slots' $$log || { echo "$$log: no trace counts"; exit 1; }; \
	done

$(BENCH)/trace/band%.log: FORCE
	@shortest=$(word 1,$(subst :, ,$*)); longest=$(word 2,$(subst :, ,$*)); \
	( $(call simulate,$(BENCH)/trace/files.f,lal_trace_tb,$@,+test=latency +seed=1 +coding=$(BENCH_TRACE_CODING) \
	  +min_length=$$shortest +max_length=$$longest +measure=$(BENCH_TRACE_MEASURE) \
	  +trace_from=$(BENCH_TRACE_FROM) +trace_to=$(BENCH_TRACE_TO)) ) > /dev/null || true

# the reference model's self-check: known 8b/10b code words, code and stream properties, the scrambler,
# lane round trips through the line model and the scoreboard's own cases; it passes when its last line
# is MODEL CHECK PASS. model-check-bad runs it on a copy of the line model with the 5b/6b code of D.1
# changed, and passes only when the self-check then fails.
MODEL_CHECK ?= build/model-check
MODEL_CHECK_FILES = tb/lal_line.sv tb/lal_model.sv tb/lal_model_check.sv

.PHONY: model-check model-check-bad
model-check:
	mkdir -p $(MODEL_CHECK)
	$(call sim_list,$(MODEL_CHECK)/files.f,$(abspath $(MODEL_CHECK_FILES)),$(abspath tb),rtl)
	$(call simulate,$(MODEL_CHECK)/files.f,lal_model_check,$(MODEL_CHECK)/run.log,)
	test "$$(tail -n 1 $(MODEL_CHECK)/run.log)" = "MODEL CHECK PASS" || { tail -n 20 $(MODEL_CHECK)/run.log; exit 1; }
	@echo "model check: $$(tail -n 1 $(MODEL_CHECK)/run.log)"

model-check-bad:
	rm -rf $(MODEL_CHECK)/bad
	mkdir -p $(MODEL_CHECK)/bad
	sed 's/5'"'"'d1: return 6'"'"'b011101;/5'"'"'d1: return 6'"'"'b011110;/' tb/lal_line.sv > $(MODEL_CHECK)/bad/lal_line.sv
	! cmp -s tb/lal_line.sv $(MODEL_CHECK)/bad/lal_line.sv
	$(call sim_list,$(MODEL_CHECK)/bad/files.f,$(abspath $(MODEL_CHECK)/bad/lal_line.sv tb/lal_model.sv tb/lal_model_check.sv),$(abspath tb),rtl)
	rc=0; ( $(call simulate,$(MODEL_CHECK)/bad/files.f,lal_model_check,$(MODEL_CHECK)/bad/run.log,) ) > /dev/null || rc=$$?; \
	last=$$(tail -n 1 $(MODEL_CHECK)/bad/run.log); echo "model check on the changed line model: exit $$rc, $$last"; \
	case "$$last" in "MODEL CHECK FAIL"*) ;; *) exit 1 ;; esac

# Lock-step bench: the sign-off bench drives tb/lal_lockstep.sv as lal_top, which runs the current RTL (prefix
# now_) and the RTL of a reference release (LOCKSTEP_RELEASE, renamed with its name, r21_ for 2.1) side by side
# and stops at the first edge where a top output or a lane port differs. Every entry of lal_top's bench list runs
# with each seed. A run passes when the bench passes and the lock-step finds no difference, and the two verdicts
# are printed apart.
LOCKSTEP ?= build/lockstep
LOCKSTEP_RELEASE ?= e936d5e
LOCKSTEP_RELEASE_NAME ?= 2.1
LOCKSTEP_PREFIX = r$(subst .,,$(LOCKSTEP_RELEASE_NAME))_
LOCKSTEP_PLUSARGS = +lockstep_release=$(LOCKSTEP_RELEASE_NAME)
# the current copy comes from the work tree, or from this commit when it is set
LOCKSTEP_CURRENT ?=
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_JOBS ?= 4
LOCKSTEP_RUNS = $(call design_key,lal_top,["bench"]["plusargs"])
LOCKSTEP_TESTS = $(patsubst +test=%,%,$(LOCKSTEP_RUNS))
LOCKSTEP_FILES = $(abspath tb/lal_lockstep.sv $(call design_key,lal_top,["bench"]["files"])) $(BENCH_SRAM_MODELS) $(CELL_MODELS)

# $(call lockstep_copy,DIR,PREFIX[,COMMIT]): the renamed RTL in DIR and its file list in DIR.list
lockstep_copy = rm -rf $(1) && $(PYTHON) scripts/lockstep_copy.py $(if $(3),--commit $(3)) --prefix $(2) --out $(1) > $(1).list

# $(call lockstep_verdict,LOG,LABEL): the lock-step verdict, then the bench's on the log without the lock-step lines
define lockstep_verdict
if grep -q '^LOCKSTEP DIFF' $(1); then lockstep="FAIL ($$(grep -m 1 '^LOCKSTEP DIFF' $(1) | cut -c 15-))"; \
elif grep -q '^LOCKSTEP PASS' $(1); then lockstep="PASS ($$(grep -m 1 '^LOCKSTEP PASS' $(1) | cut -c 16-))"; \
else lockstep="FAIL (no lock-step summary)"; fi; \
grep -v '^LOCKSTEP' $(1) > $(1:.log=.bench); \
bench=$$($(call bench_verdict,$(1:.log=.bench),bench)); \
if grep -q '^LOCKSTEP DIFF' $(1); then bench="bench: stopped at the difference"; fi; \
echo "$(2): lock-step $$lockstep; $$bench"
endef

# $(call lockstep_list,LIST,CURRENT_DIR): the simulator's list of both copies, naming the reference's top
lockstep_list = $(call sim_list,$(1),$$(cat $(2).list $(LOCKSTEP)/release.list) $(LOCKSTEP_FILES),$(abspath tb),rtl) && \
  echo "+define+LOCKSTEP_REFERENCE_TOP=$(LOCKSTEP_PREFIX)lal_top" >> $(1)

$(LOCKSTEP)/files.f: FORCE
	mkdir -p $(@D)
	$(call lockstep_copy,$(LOCKSTEP)/release,$(LOCKSTEP_PREFIX),$(LOCKSTEP_RELEASE))
	$(call lockstep_copy,$(LOCKSTEP)/current,now_,$(LOCKSTEP_CURRENT))
	$(call lockstep_list,$@,$(LOCKSTEP)/current)

.PHONY: bench-lockstep bench-lockstep-bad
bench-lockstep: $(LOCKSTEP)/files.f
	test -z "$(filter-out +test=%,$(LOCKSTEP_RUNS))" || { echo "bench list entries other than +test=: $(filter-out +test=%,$(LOCKSTEP_RUNS))"; exit 1; }
	rm -rf $(LOCKSTEP)/runs
	mkdir -p $(LOCKSTEP)/runs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(LOCKSTEP_JOBS) TOOL_THREADS=1 \
	  $(foreach test,$(LOCKSTEP_TESTS),$(foreach seed,$(LOCKSTEP_SEEDS),$(LOCKSTEP)/runs/$(test)-$(seed).verdict)); \
	echo "wall time $$(( $$(date +%s) - start )) s for the $(words $(LOCKSTEP_TESTS)) entries of the bench list with seeds $(LOCKSTEP_SEEDS), $(LOCKSTEP_JOBS) jobs of 1 thread"; \
	verdicts=$$(cat $(LOCKSTEP)/runs/*.verdict); \
	runs=$$(grep -c . <<< "$$verdicts" || true); \
	same=$$(grep -c 'lock-step PASS' <<< "$$verdicts" || true); \
	benches=$$(grep -c '; bench: PASS' <<< "$$verdicts" || true); \
	passed=$$(grep -c 'lock-step PASS.*; bench: PASS' <<< "$$verdicts" || true); \
	echo "lock-step: $$same of $$runs runs without a difference"; \
	echo "bench: $$benches of $$runs runs pass"; \
	echo "both: $$passed of $$runs runs pass"; \
	grep -v 'lock-step PASS.*; bench: PASS' <<< "$$verdicts" | sed 's/^/failed: /' || true; \
	test $$runs -eq $$(( $(words $(LOCKSTEP_TESTS)) * $(words $(LOCKSTEP_SEEDS)) )) && test $$passed -eq $$runs

$(LOCKSTEP)/runs/%.verdict:
	@test=$(firstword $(subst -, ,$*)); seed=$(lastword $(subst -, ,$*)); \
	rc=0; ( $(call simulate,$(LOCKSTEP)/files.f,lal_tb,$(LOCKSTEP)/runs/$*.log,+test=$$test +seed=$$seed $(LOCKSTEP_PLUSARGS)) ) > /dev/null || rc=$$?; \
	$(call lockstep_verdict,$(LOCKSTEP)/runs/$*.log,$$test seed $$seed) | tee $@

# A bad input: one sed edit of the renamed current RTL, run under one test. It passes only when the lock-step
# reports a difference. The default holds the gate of a lane's applied configuration open.
LOCKSTEP_BAD_FILE ?= rtl/lane/lal_lane_control.sv
LOCKSTEP_BAD_EDIT ?= s/\.enable      (seq_rx_reset),/.enable      (1'b1),/
LOCKSTEP_BAD_TEST ?= registers
LOCKSTEP_BAD_SEED ?= 1

bench-lockstep-bad: $(LOCKSTEP)/files.f
	rm -rf $(LOCKSTEP)/bad
	mkdir -p $(LOCKSTEP)/bad
	$(call lockstep_copy,$(LOCKSTEP)/bad/current,now_,$(LOCKSTEP_CURRENT))
	sed -i -e "$(LOCKSTEP_BAD_EDIT)" $(LOCKSTEP)/bad/current/$(LOCKSTEP_BAD_FILE)
	test "$$(diff $(LOCKSTEP)/current/$(LOCKSTEP_BAD_FILE) $(LOCKSTEP)/bad/current/$(LOCKSTEP_BAD_FILE) | grep -c '^>')" -eq 1
	diff $(LOCKSTEP)/current/$(LOCKSTEP_BAD_FILE) $(LOCKSTEP)/bad/current/$(LOCKSTEP_BAD_FILE) || true
	$(call lockstep_list,$(LOCKSTEP)/bad/files.f,$(LOCKSTEP)/bad/current)
	@test="$(LOCKSTEP_BAD_TEST)"; seed=$(LOCKSTEP_BAD_SEED); \
	rc=0; ( $(call simulate,$(LOCKSTEP)/bad/files.f,lal_tb,$(LOCKSTEP)/bad/run.log,+test=$$test +seed=$$seed $(LOCKSTEP_PLUSARGS)) ) > /dev/null || rc=$$?; \
	label="$$test seed $$seed on the changed copy"; \
	$(call lockstep_verdict,$(LOCKSTEP)/bad/run.log,$$label) | tee $(LOCKSTEP)/bad/verdict; \
	grep -q 'lock-step FAIL (.* is .*, Release $(LOCKSTEP_RELEASE_NAME) has ' $(LOCKSTEP)/bad/verdict

# Bad inputs for the lane's hold assertions: one sed edit of the renamed current RTL makes a register change at
# the first edge out of a receive reset, and one test runs under the lock-step bench. Each passes only when its
# assertion fires in the current copy; the lock-step verdict is printed and not judged.
HOLD_BAD_ASSERTIONS = hold_unneeded write_hold_unneeded
HOLD_BAD_FILE_hold_unneeded = rtl/lane/lal_gearbox.sv
HOLD_BAD_EDIT_hold_unneeded = s/block_high_q <= '0;/block_high_q <= '1;/
HOLD_BAD_FILE_write_hold_unneeded = rtl/lane/lal_block_decoder.sv
HOLD_BAD_EDIT_write_hold_unneeded = s/entry_data_q <= '0;/entry_data_q <= '1;/
HOLD_BAD_TEST ?= workload
HOLD_BAD_SEED ?= 1

.PHONY: bench-hold-bad
bench-hold-bad: $(LOCKSTEP)/files.f
	rm -rf $(LOCKSTEP)/hold-bad
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 TOOL_THREADS=1 \
	  $(foreach assertion,$(HOLD_BAD_ASSERTIONS),$(LOCKSTEP)/hold-bad/$(assertion).verdict)
	test "$$(cat $(LOCKSTEP)/hold-bad/*.verdict | grep -c ': PASS')" -eq $(words $(HOLD_BAD_ASSERTIONS))

$(LOCKSTEP)/hold-bad/%.verdict:
	mkdir -p $(@D)/$*
	$(call lockstep_copy,$(@D)/$*/current,now_,$(LOCKSTEP_CURRENT))
	sed -i -e "$(HOLD_BAD_EDIT_$*)" $(@D)/$*/current/$(HOLD_BAD_FILE_$*)
	test "$$(diff $(LOCKSTEP)/current/$(HOLD_BAD_FILE_$*) $(@D)/$*/current/$(HOLD_BAD_FILE_$*) | grep -c '^>')" -eq 1
	$(call lockstep_list,$(@D)/$*/files.f,$(@D)/$*/current)
	@rc=0; ( $(call simulate,$(@D)/$*/files.f,lal_tb,$(@D)/$*/run.log,+test=$(HOLD_BAD_TEST) +seed=$(HOLD_BAD_SEED) $(LOCKSTEP_PLUSARGS)) ) > /dev/null || rc=$$?; \
	fired=$$(grep -c 'Scope: .*\.u_now\..*\.$*$$' $(@D)/$*/run.log || true); \
	first=$$(grep -m 1 'Scope: .*\.u_now\..*\.$*$$' $(@D)/$*/run.log | sed 's/^ *//' || true); \
	lockstep=$$(grep -m 1 -E '^LOCKSTEP (DIFF|PASS|FAIL)' $(@D)/$*/run.log || echo 'no lock-step line'); \
	if [ $$fired -gt 0 ]; then status=PASS; else status=FAIL; fi; \
	echo "$*: $$status, $(HOLD_BAD_TEST) seed $(HOLD_BAD_SEED) exit $$rc, $$fired failures$${first:+, first $$first}; $$lockstep" | tee $@

# the top's bench list from random starts of the design in two states, as sign-off starts its netlist runs; a run
# passes when it exits cleanly with BENCH PASS as its last line and no failed assertion or BENCH FAIL
RANDOM_START ?= build/random-start
RANDOM_STARTS ?= 1 2 3
RANDOM_START_TESTS ?= workload restart,busreset resets,irqreset codings,startclean backpressure,pacing errors,lostlock registers rotator,sinkdrop framing rejoin join backlog,linerate
RANDOM_START_JOBS ?= 6

.PHONY: bench-random-start
bench-random-start:
	rm -rf $(RANDOM_START)
	mkdir -p $(RANDOM_START)
	$(call sim_list,$(RANDOM_START)/files.f,$(BENCH_FILES),$(abspath $(BENCH_TB)),rtl)
	@for test in $(RANDOM_START_TESTS); do for start in $(RANDOM_STARTS); do echo "$$test $$start"; done; done \
	  | xargs -P $(RANDOM_START_JOBS) -n 2 sh -c '$(call simulate_random_start,$(RANDOM_START)/files.f,lal_tb,$(RANDOM_START)/$$0.$$1.log,+test=$$0,$$1,$(BENCH_DESIGN)); echo $$? > $(RANDOM_START)/$$0.$$1.rc'
	@failed=0; for test in $(RANDOM_START_TESTS); do for start in $(RANDOM_STARTS); do \
	  log=$(RANDOM_START)/$$test.$$start.log; rc=$$(cat $(RANDOM_START)/$$test.$$start.rc); \
	  if [ "$$rc" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'ProcAssertFail\|BENCH FAIL' $$log; then \
	    echo "$$test random start $$start: PASS"; \
	  else failed=$$((failed + 1)); echo "$$test random start $$start: FAIL ($$(grep -m 1 'ProcAssertFail\|BENCH FAIL\|rror' $$log))"; fi; \
	done; done; echo "random starts: $$failed failed"; test $$failed -eq 0
