# Metal-only ECO on the base's routed top
#
# rtl/, tb/ and the flow stay as the base has them, so that make rebuilds the
# base. A change comes as a netlist patch (ECO_PATCH, format in eco/patch.tcl)
# on the base's final database.
ECO_BUILD = $(BUILD)/eco
ECO_PATCH ?=
eco_need_patch = @test -n "$(ECO_PATCH)" || { echo "$@: set ECO_PATCH to a netlist patch"; exit 1; }

# Base fingerprint
# Each level's instance, master and location list and the digest of its
# base layers. base-fingerprint-record copies the build's into runs/ from the
# base's release run; eco-check-base fails where a rebuilt base differs.
FINGERPRINT_BUILD = $(BUILD)/fingerprint
FINGERPRINT_RECORD = runs/base_fingerprint
FINGERPRINT_LEVELS = teq_lane osorno_teq

.PHONY: base-fingerprint base-fingerprint-record eco-check-base

base-fingerprint:
	mkdir -p $(FINGERPRINT_BUILD)
	for level in $(FINGERPRINT_LEVELS); do \
	  FINGERPRINT_DB=$(BUILD)/$$level/6_final.odb FINGERPRINT_LIST=$(FINGERPRINT_BUILD)/$$level.instances \
	    openroad -no_init -no_splash -threads 1 -exit scripts/eco/instances.tcl || exit 1; \
	  gzip -n -f $(FINGERPRINT_BUILD)/$$level.instances || exit 1; \
	  $(PYTHON_EXE) scripts/eco/base_layers.py $(BUILD)/$$level/6_final.gds $$level \
	    > $(FINGERPRINT_BUILD)/$$level.base_layers || exit 1; \
	done

base-fingerprint-record: base-fingerprint
	mkdir -p $(FINGERPRINT_RECORD)
	cp $(addprefix $(FINGERPRINT_BUILD)/,$(foreach level,$(FINGERPRINT_LEVELS),$(level).instances.gz $(level).base_layers)) \
	  $(FINGERPRINT_RECORD)/

eco-check-base: base-fingerprint
	@for level in $(FINGERPRINT_LEVELS); do \
	  for file in $$level.instances.gz $$level.base_layers; do \
	    test -f $(FINGERPRINT_RECORD)/$$file || { echo "eco-check-base: no recorded $$file"; exit 1; }; \
	  done; \
	  if ! cmp -s <(zcat $(FINGERPRINT_RECORD)/$$level.instances.gz) <(zcat $(FINGERPRINT_BUILD)/$$level.instances.gz); then \
	    echo "eco-check-base: $$level instances differ from the recorded base:"; \
	    diff <(zcat $(FINGERPRINT_RECORD)/$$level.instances.gz) <(zcat $(FINGERPRINT_BUILD)/$$level.instances.gz) | head -10; \
	    exit 1; \
	  fi; \
	  if ! cmp -s $(FINGERPRINT_RECORD)/$$level.base_layers $(FINGERPRINT_BUILD)/$$level.base_layers; then \
	    echo "eco-check-base: $$level base layers differ from the recorded base"; \
	    exit 1; \
	  fi; \
	  echo "eco-check-base: $$level matches the recorded base"; \
	done

# The ECO's layout
# eco-layout runs the three ECO steps on the base's routed top (ECO_BASE_DB),
# then the flow's final report and GDS in a variant of the top's work area of
# its own.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_BUILD)/osorno_teq/results/asap7/osorno_teq/$(ECO_VARIANT)
ECO_PUBLISH = $(FLOW_BUILD)/osorno_teq_eco
ECO_BASE_DB ?= $(TOP_RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(TOP_RESULTS)/6_final.sdc
ORFS_ECO = $(ORFS_TOP_RUN) FLOW_VARIANT=$(ECO_VARIANT)
ECO_WIRES = $(PYTHON_EXE) scripts/eco/def_wires.py
ECO_ROUNDS = 1 2 3 4 5 6 7 8
ECO_BLOCK_MARGIN = 10
ECO_REROUTE = 1
# Line-end extensions against corner-spacing violations (eco/extend.tcl),
# tried on each round's spliced database before its violations are answered
# by keep-outs or reroutes; the overlap is in database units (nm)
ECO_EXTEND = 1
ECO_EXTEND_OVERLAP = 4

.PHONY: eco-layout

eco-layout:
	$(eco_need_patch)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(ECO_PUBLISH)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/apply.tcl) RUN_LOG_NAME_STEM=eco_1_apply \
	  ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH=$(abspath $(ECO_PATCH))
	# Rounds of route, splice and the router's check on the spliced database
	# (eco/drc.tcl says how a violation on a routed net is answered in the
	# next round). The spliced wiring must read back as the routing session
	# wrote it.
	rm -f $(ECO_RESULTS)/eco_blocks.txt $(ECO_RESULTS)/eco_reroute.txt
	touch $(ECO_RESULTS)/eco_blocks.txt $(ECO_RESULTS)/eco_reroute.txt
	for round in $(ECO_ROUNDS); do \
	  sort -u $(ECO_RESULTS)/eco_nets.txt $(ECO_RESULTS)/eco_reroute.txt | grep . > $(ECO_RESULTS)/eco_route_nets.txt; \
	  $(ECO_WIRES) rects $(ECO_RESULTS)/eco_patched.def $(ECO_RESULTS)/eco_route_nets.txt \
	    > $(ECO_RESULTS)/eco_rects.txt || exit 1; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=eco_2_route_$$round || exit 1; \
	  $(ECO_WIRES) wires $(ECO_RESULTS)/eco_routed.def $(ECO_RESULTS)/eco_route_nets.txt \
	    > $(ECO_RESULTS)/eco_wires.txt || exit 1; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/splice.tcl) RUN_LOG_NAME_STEM=eco_3_splice_$$round || exit 1; \
	  $(ECO_WIRES) wires $(ECO_RESULTS)/eco_spliced.def $(ECO_RESULTS)/eco_route_nets.txt \
	    > $(ECO_RESULTS)/eco_spliced_wires.txt || exit 1; \
	  cmp $(ECO_RESULTS)/eco_wires.txt $(ECO_RESULTS)/eco_spliced_wires.txt || exit 1; \
	  $(ECO_WIRES) boxes $(ECO_RESULTS)/eco_wires.txt > $(ECO_RESULTS)/eco_boxes.txt || exit 1; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/drc.tcl) RUN_LOG_NAME_STEM=eco_4_check_$$round \
	    ECO_BLOCK_MARGIN=$(ECO_BLOCK_MARGIN) ECO_REROUTE=$(ECO_REROUTE) || exit 1; \
	  if ! test -s $(ECO_RESULTS)/eco_drc.txt; then echo "ECO round $$round: no violation on a routed net"; break; fi; \
	  if [ "$(ECO_EXTEND)" = 1 ]; then \
	    $(ECO_WIRES) patches $(ECO_RESULTS)/eco_wires.txt > $(ECO_RESULTS)/eco_patches.txt || exit 1; \
	    $(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/extend.tcl) RUN_LOG_NAME_STEM=eco_5_extend_$$round \
	      ECO_EXTEND_OVERLAP=$(ECO_EXTEND_OVERLAP) || exit 1; \
	    if test -s $(ECO_RESULTS)/eco_extend.txt; then \
	      mv $(ECO_RESULTS)/eco_wires.txt $(ECO_RESULTS)/eco_wires_routed.txt; \
	      $(ECO_WIRES) extend $(ECO_RESULTS)/eco_wires_routed.txt $(ECO_RESULTS)/eco_extend.txt \
	        > $(ECO_RESULTS)/eco_wires.txt || exit 1; \
	      $(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/splice.tcl) RUN_LOG_NAME_STEM=eco_6_splice_$$round || exit 1; \
	      $(ECO_WIRES) wires $(ECO_RESULTS)/eco_spliced.def $(ECO_RESULTS)/eco_route_nets.txt \
	        > $(ECO_RESULTS)/eco_spliced_wires.txt || exit 1; \
	      cmp $(ECO_RESULTS)/eco_wires.txt $(ECO_RESULTS)/eco_spliced_wires.txt || exit 1; \
	      $(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/drc.tcl) RUN_LOG_NAME_STEM=eco_7_check_$$round \
	        ECO_BLOCK_MARGIN=$(ECO_BLOCK_MARGIN) ECO_REROUTE=$(ECO_REROUTE) || exit 1; \
	      if ! test -s $(ECO_RESULTS)/eco_drc.txt; then echo "ECO round $$round: no violation on a routed net after its line-end extensions"; break; fi; \
	    fi; \
	  fi; \
	  echo "ECO round $$round: $$(wc -l < $(ECO_RESULTS)/eco_drc.txt) violations on routed nets"; \
	  cat $(ECO_RESULTS)/eco_blocks_new.txt >> $(ECO_RESULTS)/eco_blocks.txt; \
	  sort -u $(ECO_RESULTS)/eco_reroute.txt $(ECO_RESULTS)/eco_reroute_new.txt | grep . \
	    > $(ECO_RESULTS)/eco_reroute.next || true; \
	  mv $(ECO_RESULTS)/eco_reroute.next $(ECO_RESULTS)/eco_reroute.txt; \
	done
	# Base nets that the rounds routed again, beside the patch's own
	cat $(ECO_RESULTS)/eco_reroute.txt
	test ! -s $(ECO_RESULTS)/eco_drc.txt
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds
	for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	  ln -sfn $(ECO_RESULTS)/$$file $(ECO_PUBLISH)/$$file || exit 1; done

# Timing estimate of the netlist patch before any routing (plan, section
# Metal-only change): the patch applied to the base in a variant of its own,
# then scripts/eco/estimate.tcl at SS and FF with the base's sign-off
# parasitics on the untouched nets and scaled placement estimates on the
# touched ones. It prints figures and judges nothing.
ECO_ESTIMATE = $(ECO_BUILD)/estimate
ECO_ESTIMATE_VARIANT = eco_estimate
ECO_ESTIMATE_RESULTS = $(FLOW_BUILD)/osorno_teq/results/asap7/osorno_teq/$(ECO_ESTIMATE_VARIANT)
ECO_ESTIMATE_PARASITICS ?= $(BUILD)/signoff/osorno_teq/parasitics
ECO_ESTIMATE_SCALE = 1.2
ECO_ESTIMATE_HOLD_SCALE = 0.8
.PHONY: eco-estimate
eco-estimate:
	$(eco_need_patch)
	rm -rf $(ECO_ESTIMATE_RESULTS) $(ECO_ESTIMATE)
	mkdir -p $(ECO_ESTIMATE_RESULTS) $(ECO_ESTIMATE)
	$(ORFS_TOP_RUN) FLOW_VARIANT=$(ECO_ESTIMATE_VARIANT) run RUN_SCRIPT=$(abspath eco/apply.tcl) \
	  RUN_LOG_NAME_STEM=eco_1_apply ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH=$(abspath $(ECO_PATCH))
	for corner in SS FF; do \
	  $(PYTHON_EXE) scripts/eco/filter_spef.py $(ECO_ESTIMATE_PARASITICS)/$$corner.spef \
	    $(ECO_ESTIMATE_RESULTS)/eco_nets.txt > $(ECO_ESTIMATE)/$$corner.spef || exit 1; \
	  role=$$(case $$corner in SS) echo slow;; FF) echo fast;; esac); \
	  EST_DB=$(ECO_ESTIMATE_RESULTS)/eco_patched.odb EST_SPEF=$(ECO_ESTIMATE)/$$corner.spef \
	  EST_CORNER=$$corner EST_LANE_LIB=$(TOP_LANE_VIEWS)/teq_lane_$$role.lib EST_SCALE=$(ECO_ESTIMATE_SCALE) \
	  EST_HOLD_SCALE=$(ECO_ESTIMATE_HOLD_SCALE) \
	  EST_NETS=$(ECO_ESTIMATE_RESULTS)/eco_nets.txt EST_SDC=constraints/osorno_teq.sdc \
	    openroad -no_init -no_splash -threads 4 -exit scripts/eco/estimate.tcl > $(ECO_ESTIMATE)/$$corner.log 2>&1 \
	    || { tail -5 $(ECO_ESTIMATE)/$$corner.log; exit 1; }; \
	  grep '^ESTIMATE' $(ECO_ESTIMATE)/$$corner.log; \
	done

# Spare groups, cells and area of each level's final database
.PHONY: spare-area
spare-area:
	@for level in $(FINGERPRINT_LEVELS); do \
	  echo "$$level: $$(SPARE_DB=$(BUILD)/$$level/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit scripts/eco/spare_area.tcl 2>&1 | grep '^spare groups')"; \
	done

# The line-end extension on a made case (tests/eco/corner_case.tcl): the
# router's check must find the four corner-spacing violations of the case,
# and none once eco/extend.tcl's extensions are spliced in and read back
ECO_TEST = $(abspath $(BUILD))/eco_extend_test
ECO_TEST_RUN = RESULTS_DIR=$(ECO_TEST) REPORTS_DIR=$(ECO_TEST) ECO_BLOCK_MARGIN=$(ECO_BLOCK_MARGIN) \
	ECO_REROUTE=0 ECO_EXTEND_OVERLAP=$(ECO_EXTEND_OVERLAP) openroad -no_init -no_splash -threads 1 -exit
.PHONY: eco-extend-test
test: eco-extend-test
eco-extend-test:
	rm -rf $(ECO_TEST)
	mkdir -p $(ECO_TEST)
	$(ECO_TEST_RUN) tests/eco/corner_case.tcl > $(ECO_TEST)/case.log 2>&1
	$(ECO_WIRES) wires $(ECO_TEST)/case.def $(ECO_TEST)/eco_route_nets.txt > $(ECO_TEST)/eco_wires.txt
	$(ECO_WIRES) boxes $(ECO_TEST)/eco_wires.txt > $(ECO_TEST)/eco_boxes.txt
	$(ECO_TEST_RUN) eco/drc.tcl > $(ECO_TEST)/check_before.log 2>&1
	test "$$(grep -c ' Corner_Spacing ' $(ECO_TEST)/eco_drc.txt)" = 4 || \
	  { echo "eco-extend-test: the check did not find the case's four corner violations"; cat $(ECO_TEST)/eco_drc.txt; exit 1; }
	$(ECO_WIRES) patches $(ECO_TEST)/eco_wires.txt > $(ECO_TEST)/eco_patches.txt
	$(ECO_TEST_RUN) eco/extend.tcl > $(ECO_TEST)/extend.log 2>&1
	test "$$(wc -l < $(ECO_TEST)/eco_extend.txt)" = 4
	mv $(ECO_TEST)/eco_wires.txt $(ECO_TEST)/eco_wires_routed.txt
	$(ECO_WIRES) extend $(ECO_TEST)/eco_wires_routed.txt $(ECO_TEST)/eco_extend.txt > $(ECO_TEST)/eco_wires.txt
	$(ECO_TEST_RUN) eco/splice.tcl > $(ECO_TEST)/splice.log 2>&1
	$(ECO_WIRES) wires $(ECO_TEST)/eco_spliced.def $(ECO_TEST)/eco_route_nets.txt > $(ECO_TEST)/eco_spliced_wires.txt
	cmp $(ECO_TEST)/eco_wires.txt $(ECO_TEST)/eco_spliced_wires.txt
	$(ECO_TEST_RUN) eco/drc.tcl > $(ECO_TEST)/check_after.log 2>&1
	test ! -s $(ECO_TEST)/eco_drc.txt || \
	  { echo "eco-extend-test: violations left after the extensions"; cat $(ECO_TEST)/eco_drc.txt; exit 1; }
	@echo "eco-extend-test: four corner violations found, none left after the line-end extensions"

