# spare groups of the final layouts, held to their mix, tie-off and reach, on
# DEFs given as variables so that the check can run on a placed or rebuilt
# layout; the bad copies are made from the lane's DEF
SPARES ?= build/spares
SPARES_LANE_DEF ?= $(LANE)/lal_lane.def
SPARES_TOP_DEF ?= $(TOP)/final/lal_top.def
SPARES_BAD_DEF ?= $(SPARES_LANE_DEF)
SPARES_LEFS_lane = $(CELL_LEFS)
SPARES_LEFS_top = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/lal_lane.lef

# $(call check_spares,LEVEL,DEF,REPORT)
check_spares = $(PYTHON) scripts/check_spares.py --level $(1) --def $(2) $(foreach lef,$(SPARES_LEFS_$(1)),--lef $(lef)) > $(3)

.PHONY: spares-check spares-check-bad
spares-check:
	mkdir -p $(SPARES)
	status=0; \
	for level in lane top; do \
	  def=$$([ $$level = lane ] && echo $(SPARES_LANE_DEF) || echo $(SPARES_TOP_DEF)); \
	  echo "== $$level: $$def"; \
	  if [ $$level = lane ]; then $(call check_spares,lane,$$def,$(SPARES)/$$level.txt) || status=1; \
	  else $(call check_spares,top,$$def,$(SPARES)/$$level.txt) || status=1; fi; \
	  cat $(SPARES)/$$level.txt; \
	done; \
	test $$status -eq 0

# each bad copy must fail the check (exit 1) for its own reason
spares-check-bad:
	mkdir -p $(SPARES)/bad
	$(PYTHON) scripts/spare_bad_inputs.py --def $(SPARES_BAD_DEF) --missing-master $(SPARES)/bad/missing_master.def \
	  --missing-group $(SPARES)/bad/missing_group.def --joined-ties $(SPARES)/bad/joined_ties.def
	status=0; $(call check_spares,lane,$(SPARES)/bad/missing_master.def,$(SPARES)/bad/missing_master.txt) || status=$$?; \
	  cat $(SPARES)/bad/missing_master.txt; test $$status -eq 1
	grep -q '^FAIL group [0-9]*: 0 XOR2 (1 needed)$$' $(SPARES)/bad/missing_master.txt
	status=0; $(call check_spares,lane,$(SPARES)/bad/missing_group.def,$(SPARES)/bad/missing_group.txt) || status=$$?; \
	  cat $(SPARES)/bad/missing_group.txt; test $$status -eq 1
	grep -q '^FAIL [0-9]* cells more than 150 um from the nearest group centre' $(SPARES)/bad/missing_group.txt
	status=0; $(call check_spares,lane,$(SPARES)/bad/joined_ties.def,$(SPARES)/bad/joined_ties.txt) || status=$$?; \
	  cat $(SPARES)/bad/joined_ties.txt; test $$status -eq 1
	grep -q '^FAIL group [0-9]*: tie net spare_g[0-9]*_tielo0_net carries [0-9]* loads (at most 8)$$' $(SPARES)/bad/joined_ties.txt
