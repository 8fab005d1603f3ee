# lane power in 8b/10b at 2.5 Gbaud beside the 64b/66b workload, on one layout (a measurement, no goal)
POWER_LAYOUT ?= build/lal_lane

.PHONY: power-8b10b
power-8b10b:
	@failed=0; \
	for variant in 64b66b 8b10b; do \
	  $(SIGNOFF) run signoff/lal_lane_power.toml -D variant=$$variant -D layout=$(POWER_LAYOUT) --only power \
	    --out build/signoff/power-$$variant || failed=$$((failed + 1)); \
	done; \
	for variant in 64b66b 8b10b; do \
	  $(PYTHON) -c 'import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[2], r["verdict"], "%.3f mW" % r["figures"]["power_mw"])' \
	    build/signoff/power-$$variant/report.json $$variant || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
