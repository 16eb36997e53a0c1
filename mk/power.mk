# Supply feed points and static IR drop

FEED := $(PRODUCT_BUILD)/power
FEED_THREADS := 4
FEED_LANE := signoff/$(LANE_CONFIG).feed.toml
FEED_TOP := signoff/$(TOP_CONFIG).feed_bumps.toml signoff/$(TOP_CONFIG).feed_edge.toml \
  signoff/$(TOP_CONFIG).feed_north_south.toml
FEED_FILES := $(FEED_LANE) $(FEED_TOP)

POWER_GOALS := feed check-feed feed-update check-feed-case ir-feed ir-feed-lane ir-feed-bumps ir-feed-edge \
  ir-feed-north-south
.PHONY: $(POWER_GOALS)

$(POWER_GOALS): private THREADS := $(FEED_THREADS)

# A feed script in the layout tool, with its verdict: script, log
feed_session = status=0; $(call layout_run,$(1),$(2)) || status=$$?; \
  grep -E '^(  |PASS|FAIL|feed points|bumps|edge|taking|checking|VDD|VSS)' $(2) || true; \
  if [ $$status -ne 0 ] || ! tail -1 $(2) | grep -q '^PASS'; then \
    echo "FAIL $(1) (exit $$status), log $(2)"; exit 1; \
  fi

# Stop when a routed level is missing: level folder
feed_routed = test -s $(1)/6_final.odb || { echo "FAIL feed: no routed database $(1)/6_final.odb, run make flow first"; exit 1; }

# Write every feed file from the routed top, and check the lane's points on
# the lane's own TopMetal1 wires. These read the routed levels as they stand
# and start no layout step.
feed:
	@$(call feed_routed,$(TOP)); $(call feed_routed,$(LANE))
	@mkdir -p $(FEED)
	@echo "lane feed points from $(TOP)/6_final.odb, log $(FEED)/lane_feed.log"
	@export FEED_DB=$(TOP)/6_final.odb FEED_FILE=$(FEED)/$(LANE_CONFIG).feed.toml; \
	  $(call feed_session,scripts/lane_feed.tcl,$(FEED)/lane_feed.log)
	@echo "lane feed points on $(LANE)/6_final.odb, log $(FEED)/lane_feed_check.log"
	@export FEED_DB=$(LANE)/6_final.odb FEED_FILE=$(FEED)/$(LANE_CONFIG).feed.toml; \
	  $(call feed_session,scripts/lane_feed.tcl,$(FEED)/lane_feed_check.log)
	@echo "top feed points from $(TOP)/6_final.odb, log $(FEED)/top_feed.log"
	@export FEED_DB=$(TOP)/6_final.odb FEED_BUMPS=$(FEED)/$(TOP_CONFIG).feed_bumps.toml \
	  FEED_EDGE=$(FEED)/$(TOP_CONFIG).feed_edge.toml FEED_NORTH_SOUTH=$(FEED)/$(TOP_CONFIG).feed_north_south.toml; \
	  $(call feed_session,scripts/top_feed.tcl,$(FEED)/top_feed.log)

# The committed feed files must equal those of the routed top. Make signoff
# checks them on the layout that it has just built.
check-feed: feed
	@stale=0; \
	for file in $(FEED_FILES); do \
	  if cmp -s $$file $(FEED)/$$(basename $$file); then echo "PASS check_feed $$file"; \
	  else diff $$file $(FEED)/$$(basename $$file) | head -6 || true; \
	    echo "FAIL check_feed $$file differs from $(FEED)/$$(basename $$file)"; stale=1; fi; \
	done; \
	if [ $$stale -ne 0 ]; then echo "the feed points are stale: run make feed-update and commit them"; exit 1; fi

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
feed: flow
endif
signoff: check-feed

# Take the feed files of the routed top into signoff/
feed-update: feed
	@for file in $(FEED_FILES); do cp $(FEED)/$$(basename $$file) $$file; echo "wrote $$file"; done

# The lane's feed check must fail on a point moved off its strap
check-feed-case:
	@$(call feed_routed,$(LANE))
	@mkdir -p $(FEED)/cases
	@tclsh tests/cases/lane_feed_off_strap.tcl $(FEED_LANE) $(FEED)/cases/pcc_lane.feed.toml
	@export FEED_DB=$(LANE)/6_final.odb FEED_FILE=$(FEED)/cases/pcc_lane.feed.toml; \
	  if ( $(call feed_session,scripts/lane_feed.tcl,$(FEED)/cases/lane_feed_check.log) ); then \
	    echo "FAIL check_feed_case the lane feed check passed a point off its strap"; exit 1; \
	  fi
	@grep -q '^FAIL lane_feed: 1 of [0-9]* points .* lie off' $(FEED)/cases/lane_feed_check.log \
	  || { echo "FAIL check_feed_case the lane feed check failed for another reason"; exit 1; }
	@echo "PASS check_feed_case the lane feed check failed the point off its strap"

check-cases: check-feed-case

# Static drop alone, each level from its feed: configuration, folder, options
ir_run = signoff run $(1) --only ir -j $(FEED_THREADS) --out $(2) $(3) || echo "sign-off exited $$?"; \
  python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["ir"]; \
    [print(item["status"].upper(), item["name"], item["text"]) for item in check["items"]]; \
    [print("note:", note) for note in check["notes"]]; sys.exit(check["status"] != "pass")' $(2)/report.json

ir-feed: ir-feed-lane ir-feed-bumps ir-feed-edge

ir-feed-lane: check-feed
	$(call ir_run,signoff/$(LANE_CONFIG).toml,build/signoff-ir-lane$(PRODUCT_SUFFIX))

ir-feed-bumps: check-feed
	$(call ir_run,signoff/$(TOP_CONFIG).toml,build/signoff-ir-bumps$(PRODUCT_SUFFIX),-D feed=bumps)

# Feed at the strap ends alone, as a ring on the west and east edges gives
ir-feed-edge: check-feed
	$(call ir_run,signoff/$(TOP_CONFIG).toml,build/signoff-ir-edge$(PRODUCT_SUFFIX),-D feed=edge)

# Feed from the north and south edges alone, which the block does not accept:
# the run records the drop that such a chip would see, and has no verdict
ir-feed-north-south: check-feed
	-$(call ir_run,signoff/$(TOP_CONFIG).toml,build/signoff-ir-north-south$(PRODUCT_SUFFIX),-D feed=north_south)

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(POWER_GOALS) signoff check-cases),)
.DEFAULT_GOAL :=
endif
