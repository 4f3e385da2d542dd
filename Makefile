FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci synth-stripe floorplan-stripe place-stripe route-stripe finish-stripe eco-stripe floorplan-check \
  early-stripe bench-stripe image-stripe image-stripe-routed abstract-stripe signoff-stripe clean-stripe \
  signoff checks handoff FORCE
all: signoff

# Our steps outside the flow's stages go by content, since a checkout gives every file a new date.
# STAMPS/STEP.sha256 lists the sha256 of the step's inputs and its settings and is rewritten only
# when they change; STAMPS/STEP is touched when the step has run. Each .sha256 rule follows a phony
# target, so it is checked every time, under make -n too. A step whose product is missing runs again.
STAMPS = build/stamps
STAMP = scripts/content_stamp.sh
TOOL_SETTINGS = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
force_if_missing = $(if $(filter-out $(wildcard $(1)),$(1)),FORCE)
FORCE:

# cores for each sign-off run, and further arguments such as --record
SIGNOFF_CORES ?= 12
SIGNOFF = signoff run -j $(SIGNOFF_CORES)

# SRAM LEFs for both levels' flows, copied from the kit's by scripts/sram_antenna_lef.py with each
# pin's gate area scaled by the macro's internal antenna ratio; a copy is rewritten only when its
# content changes
SRAM_KIT_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FLOW_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_LEF_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
.PHONY: sram-lefs
sram-lefs:
	for macro in $(SRAM_LEF_MACROS); do \
	  python3 scripts/sram_antenna_lef.py $(SRAM_KIT_LEFS)/$$macro.lef $(FLOW_TECH_LEF) build/sram_lef/$$macro.lef || exit 1; \
	done

# stripe partition
STRIPE_WORK = build/tex_stripe
STRIPE_CORES ?= 8
STRIPE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/stripe/config.mk \
  WORK_HOME=$(STRIPE_WORK) \
  NUM_CORES=$(STRIPE_CORES)
STRIPE_RESULTS = $(STRIPE_WORK)/results/ihp-sg13g2/tex_stripe/base

synth-stripe: sram-lefs
	$(STRIPE_ORFS) synth

floorplan-stripe: synth-stripe
	$(STRIPE_ORFS) floorplan

place-stripe: floorplan-stripe
	$(STRIPE_ORFS) place

# ORFS merges the GDS at every call of its finish target, since the merge depends on a phony
# target, and each merge writes new dates into the GDS header. The flow is therefore called up to
# the final report, and the merge runs only when the final DEF's content changes.
STRIPE_LOGS = $(STRIPE_WORK)/logs/ihp-sg13g2/tex_stripe/base
route-stripe: place-stripe
	$(STRIPE_ORFS) $(STRIPE_LOGS)/6_report.log $(STRIPE_RESULTS)/6_final.v $(STRIPE_RESULTS)/6_final.sdc
finish-stripe: $(STAMPS)/gds-stripe
$(STAMPS)/gds-stripe.sha256: route-stripe
	@+$(STAMP) $@ $(STRIPE_RESULTS)/6_final.def -- $(TOOL_SETTINGS)
$(STAMPS)/gds-stripe: $(STAMPS)/gds-stripe.sha256 $(call force_if_missing,$(STRIPE_RESULTS)/6_final.gds)
	$(STRIPE_ORFS) do-gds
	touch $@

floorplan-check: place-stripe
	$(STRIPE_ORFS) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

early-stripe: place-stripe
	signoff run signoff/tex_stripe.toml --early $(STRIPE_RESULTS)/3_place.odb

bench-stripe:
	signoff run signoff/tex_stripe.toml --only lock,design,bench

image-stripe: place-stripe
	$(STRIPE_ORFS) RUN_SCRIPT=scripts/save_layout_image.tcl RUN_LOG_NAME_STEM=save_layout_image run

# the routed partition's pictures from the flow's final report, reduced for runs/
STRIPE_REPORTS = $(STRIPE_WORK)/reports/ihp-sg13g2/tex_stripe/base
image-stripe-routed: finish-stripe
	for picture in placement routing; do \
	  convert $(STRIPE_REPORTS)/final_$$picture.webp.png -resize 420x $(STRIPE_WORK)/routed_$$picture.png && \
	  pngquant --force --quality 40-80 --output $(STRIPE_WORK)/tex_stripe_routed_$$picture.png \
	    $(STRIPE_WORK)/routed_$$picture.png || exit 1; \
	done

# Timing views, one corner a session: with several corners loaded, the fast view takes the slow
# clock-to-output. Arguments: the level's flow command and the stage the views come from.
abstract_views = for corner in slow fast typ; do \
	  $(1) ABSTRACT_SOURCE=$(2) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# Edits on the routed partition for the misses of its first sign-off run (runs/009), as the
# variant eco2, which the partition's sign-off configuration reads
STRIPE_ECO = $(STRIPE_ORFS) FLOW_VARIANT=eco2
STRIPE_ECO_RESULTS = $(STRIPE_WORK)/results/ihp-sg13g2/tex_stripe/eco2
STRIPE_ECO_PRODUCTS = $(addprefix $(STRIPE_ECO_RESULTS)/,6_final.odb 6_final.sdc 6_final.v 6_final.spef \
  6_final.gds 1_2_yosys.v)
eco-stripe: $(STAMPS)/eco-stripe
$(STAMPS)/eco-stripe.sha256: finish-stripe
	@+$(STAMP) $@ flow/stripe/eco.tcl flow/netlist.tcl flow/stripe/weak_nets.tcl flow/stripe/fastroute.tcl flow/stripe/config.mk \
	  $(addprefix $(STRIPE_RESULTS)/,6_final.odb 6_final.sdc 1_2_yosys.v) -- $(TOOL_SETTINGS)
$(STAMPS)/eco-stripe: $(STAMPS)/eco-stripe.sha256 $(call force_if_missing,$(STRIPE_ECO_PRODUCTS))
	$(STRIPE_ECO) RUN_SCRIPT=$(CURDIR)/flow/stripe/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	cp -p $(STRIPE_ECO_RESULTS)/6_1_fill.sdc $(STRIPE_ECO_RESULTS)/6_final.sdc
	$(STRIPE_ECO) SKIP_REPORT_METRICS=1 do-6_report do-gds
	cp -p $(STRIPE_RESULTS)/1_2_yosys.v $(STRIPE_ECO_RESULTS)/1_2_yosys.v
	touch $@

# The partition's views for the top. The landing checks take them from placement, make signoff
# (STRIPE_ABSTRACT_SOURCE=6_final) from the edited routed layout.
STRIPE_ABSTRACT_SOURCE ?= 3_place
ifeq ($(STRIPE_ABSTRACT_SOURCE),6_final)
STRIPE_VIEWS = $(STRIPE_ECO_RESULTS)
STRIPE_VIEW_FLOW = $(STRIPE_ECO)
STRIPE_VIEW_STAGE = eco-stripe
else
STRIPE_VIEWS = $(STRIPE_RESULTS)
STRIPE_VIEW_FLOW = $(STRIPE_ORFS)
STRIPE_VIEW_STAGE = place-stripe
endif
STRIPE_VIEW_FILES = $(addprefix $(STRIPE_VIEWS)/,tex_stripe.lef tex_stripe_slow.lib tex_stripe_typ.lib \
  tex_stripe_fast.lib)
STRIPE_VIEW_STAMP = $(STAMPS)/abstract-stripe-$(STRIPE_ABSTRACT_SOURCE)
abstract-stripe: $(STRIPE_VIEW_STAMP)
	cp -p $(STRIPE_VIEW_FILES) $(STRIPE_WORK)/
	if [ -f $(STRIPE_VIEWS)/6_final.gds ]; then \
	  cp -p $(STRIPE_VIEWS)/6_final.gds $(STRIPE_WORK)/tex_stripe.gds; \
	fi
$(STRIPE_VIEW_STAMP).sha256: $(STRIPE_VIEW_STAGE)
	@+$(STAMP) $@ flow/abstract.tcl flow/corner_rc.tcl flow/stripe/config.mk \
	  $(addprefix $(STRIPE_VIEWS)/$(STRIPE_ABSTRACT_SOURCE),.odb .sdc .spef) -- $(TOOL_SETTINGS)
# The top's flow goes by dates, so views written again with the same content get their dates back.
$(STRIPE_VIEW_STAMP): $(STRIPE_VIEW_STAMP).sha256 $(call force_if_missing,$(STRIPE_VIEW_FILES))
	$(STAMP) --save $@.dates $(STRIPE_VIEW_FILES)
	$(call abstract_views,$(STRIPE_VIEW_FLOW),$(STRIPE_ABSTRACT_SOURCE))
	$(STAMP) --restore $@.dates
	touch $@

signoff-stripe: eco-stripe
	$(SIGNOFF) $(SIGNOFF_ARGS) signoff/tex_stripe.toml

clean-stripe:
	rm -rf $(STRIPE_WORK)

# Every level from the sources to GDS, both sign-off runs, the own checks and the hand-off views.
# The top takes the partition's views from the routed partition. Each step runs even when an
# earlier one fails, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) signoff-stripe || status=1; \
	$(MAKE) STRIPE_ABSTRACT_SOURCE=6_final signoff-top || status=1; \
	$(MAKE) STRIPE_ABSTRACT_SOURCE=6_final checks || status=1; \
	$(MAKE) STRIPE_ABSTRACT_SOURCE=6_final handoff || status=1; \
	exit $$status

# own checks on the routed layouts: scan shift through every chain, four-state reset, the edge
# bank unit test, timing and the clock tree flat across the hierarchy from both sign-off runs'
# netlists and parasitics, the top's floorplan targets on its placed database, and the stricter
# antenna deck on both levels' GDS, which runs beside the rest (about 5 and 20 minutes), and the
# kit's wide-line spacing rules on both, which its deck as sign-off runs it never flags
CHECKS = build/checks
checks:
	mkdir -p $(CHECKS)
	status=0; \
	python3 scripts/wide_spacing.py $(STRIPE_ECO_RESULTS)/6_final.gds tex_stripe \
	  --report $(CHECKS)/wide_spacing_stripe.lyrdb >$(CHECKS)/wide_spacing_stripe.log 2>&1 & stripe_spacing=$$!; \
	python3 scripts/wide_spacing.py $(TOP_ECO_RESULTS)/6_final.gds tex_top \
	  --report $(CHECKS)/wide_spacing_top.lyrdb >$(CHECKS)/wide_spacing_top.log 2>&1 & top_spacing=$$!; \
	python3 scripts/strict_antenna.py $(STRIPE_ECO_RESULTS)/6_final.gds tex_stripe \
	  --report $(CHECKS)/strict_antenna_stripe.lyrdb >$(CHECKS)/strict_antenna_stripe.log 2>&1 & stripe_antenna=$$!; \
	python3 scripts/strict_antenna.py $(TOP_ECO_RESULTS)/6_final.gds tex_top \
	  --report $(CHECKS)/strict_antenna_top.lyrdb >$(CHECKS)/strict_antenna_top.log 2>&1 & top_antenna=$$!; \
	python3 tests/scan_shift.py stripe $(STRIPE_ECO_RESULTS)/6_final.v || status=1; \
	python3 tests/scan_shift.py top $(TOP_ECO_RESULTS)/6_final.v $(STRIPE_ECO_RESULTS)/6_final.v || status=1; \
	tests/four_state.sh || status=1; \
	tests/edge_bank.sh || status=1; \
	scripts/flat_timing.sh || status=1; \
	$(MAKE) top-floorplan-check || status=1; \
	wait $$stripe_antenna || status=1; \
	cat $(CHECKS)/strict_antenna_stripe.log; \
	wait $$top_antenna || status=1; \
	cat $(CHECKS)/strict_antenna_top.log; \
	wait $$stripe_spacing || status=1; \
	cat $(CHECKS)/wide_spacing_stripe.log; \
	wait $$top_spacing || status=1; \
	cat $(CHECKS)/wide_spacing_top.log; \
	exit $$status

# landing checks, as .ci/run calls them
ci:
	bash scripts/ci.sh

-include flow/top.mk
