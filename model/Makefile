BUILD := ../build/models
LIMIT := 300
THREADS := 4
export BUILD LIMIT THREADS

# name:model:switches that must pass; the pipeline model is split by scenario and lookup key
PASS := messages:messages: \
	pipeline_s0:pipeline:LAST_SCENARIO=0 \
	pipeline_s1:pipeline:FIRST_SCENARIO=1,LAST_SCENARIO=1 \
	pipeline_s2:pipeline:FIRST_SCENARIO=2,LAST_SCENARIO=2 \
	pipeline_s3:pipeline:FIRST_SCENARIO=3,LAST_SCENARIO=3 \
	pipeline_s4k0:pipeline:FIRST_SCENARIO=4,LAST_KEY=0 \
	pipeline_s4k1:pipeline:FIRST_SCENARIO=4,FIRST_KEY=1,LAST_KEY=1 \
	pipeline_s4k2:pipeline:FIRST_SCENARIO=4,FIRST_KEY=2,LAST_KEY=2 \
	pipeline_s4k3:pipeline:FIRST_SCENARIO=4,FIRST_KEY=3 \
	pipeline_today_s2:pipeline:TODAY_GATE,FIRST_SCENARIO=2,LAST_SCENARIO=2 \
	pipeline_today_s3:pipeline:TODAY_GATE,FIRST_SCENARIO=3,LAST_SCENARIO=3 \
	pipeline_literal_o7:pipeline:LITERAL_O7,FIRST_SCENARIO=1,LAST_SCENARIO=1 \
	pipeline_no_o7:pipeline:BUG_O7,FIRST_SCENARIO=1,LAST_SCENARIO=1 \
	refill_descriptor:refill: \
	refill_both_shared:refill:SHARE_TRANSLATION=1 \
	refill_translation_three_pins:refill:SHARE_DESCRIPTOR=0,SHARE_TRANSLATION=1,PINS=3 \
	refill_joins:refill:LOOKUPS=3,LAST_REGIONS=0 \
	refill_pair:refill:PAIR=1,SHARE_DESCRIPTOR=0,LOOKUPS=3,LAST_REQUEST=0 \
	refill_pair_three_pins:refill:PAIR=1,SHARE_DESCRIPTOR=0,LOOKUPS=3,LAST_REQUEST=0,PINS=3 \
	link:link: link_two_faults:link:TWO_FAULTS

# name:model:switches that must fail. refill_translation is a miss of the design, not a broken
# variant: while crossing descriptor pins hold every pin entry, a translation line installs without
# a pin, and two regions that share it take turns again
FAIL := messages_literal_o7:messages:LITERAL_O7 messages_o3:messages:BUG_O3 \
	messages_o6:messages:BUG_O6 messages_o7:messages:BUG_O7 messages_o8:messages:BUG_O8 \
	messages_o9:messages:BUG_O9 messages_own:messages:BUG_OWN \
	pipeline_o3:pipeline:BUG_O3,FIRST_SCENARIO=1,LAST_SCENARIO=1 \
	pipeline_o6:pipeline:BUG_O6,LAST_SCENARIO=0 \
	pipeline_o8:pipeline:BUG_O8,FIRST_SCENARIO=2,LAST_SCENARIO=2 \
	pipeline_o9:pipeline:BUG_O9,FIRST_SCENARIO=4 \
	pipeline_own:pipeline:BUG_OWN,LAST_SCENARIO=0 \
	pipeline_row:pipeline:BUG_ROW,LAST_SCENARIO=0 \
	pipeline_allocate:pipeline:BUG_ALLOCATE,FIRST_SCENARIO=2,LAST_SCENARIO=2 \
	pipeline_gate:pipeline:BUG_GATE,FIRST_SCENARIO=2,LAST_SCENARIO=2 \
	pipeline_writing:pipeline:BUG_WRITING,FIRST_SCENARIO=2,LAST_SCENARIO=2 \
	pipeline_closed:pipeline:BUG_CLOSED,FIRST_SCENARIO=2,LAST_SCENARIO=2 \
	pipeline_today_gate:pipeline:TODAY_GATE,BUG_GATE,FIRST_SCENARIO=2,LAST_SCENARIO=2 \
	refill_merge:refill:BUG_MERGE refill_join:refill:BUG_JOIN,LOOKUPS=3,ENTRIES=2 \
	refill_pin:refill:BUG_PIN refill_no_crossing:refill:SHARE_TRANSLATION=1,CROSSING=0 \
	refill_crossing_both:refill:BUG_CROSSING,SHARE_TRANSLATION=1,PINS=3 \
	refill_retry:refill:BUG_RETRY,PAIR=1,SHARE_DESCRIPTOR=0,LOOKUPS=3,LAST_REQUEST=0,PINS=3 \
	refill_two_losses:refill:AGAIN=0,PAIR=1,SHARE_DESCRIPTOR=0,LOOKUPS=3,LAST_REQUEST=0,LOSSES=1,PINS=3 \
	refill_translation:refill:SHARE_DESCRIPTOR=0,SHARE_TRANSLATION=1 \
	refill_translation_pinned:refill:SHARE_DESCRIPTOR=0,SHARE_TRANSLATION=1,UNPINNED_TRANSLATION=0 \
	link_padding:link:BUG_PADDING link_resend:link:BUG_RESEND link_wrap:link:BUG_WRAP \
	link_unasked:link:BUG_UNASKED

.PHONY: model clean

model:
	mkdir -p $(BUILD)
	@set -e; for want in pass fail; do \
	  if [ $$want = pass ]; then runs="$(PASS)"; else runs="$(FAIL)"; fi; \
	  for run in $$runs; do \
	    name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; switches=$${rest#*:}; \
	    if [ $$source = messages ] || [ $$source = link ]; then options="--deadlock-detection stuck"; \
	    else options="--deadlock-detection off"; fi; \
	    ./check.sh $$want $$name $$source.m "$$options" $$switches; \
	  done; \
	done
	@echo "model: all results as expected"

clean:
	rm -rf $(BUILD)
