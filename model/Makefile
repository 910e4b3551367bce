BUILD := ../build/models
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread
LIMIT := 300

messages_FLAGS := --deadlock-detection stuck
pipeline_FLAGS := --deadlock-detection off
link_FLAGS := --deadlock-detection stuck
LINK_BROKEN := BUG_PADDING BUG_RESEND BUG_WRAP

# model:variant pairs that must fail
BROKEN := messages:LITERAL_O7 messages:BUG_O3 messages:BUG_O6 messages:BUG_O7 messages:BUG_O8 \
	messages:BUG_O9 messages:BUG_OWN \
	pipeline:BUG_O3 pipeline:BUG_O6 pipeline:BUG_O8 pipeline:BUG_O9 \
	pipeline:BUG_OWN pipeline:BUG_ROW pipeline:BUG_ALLOCATE pipeline:BUG_GATE

# model:variant pairs that must pass besides the models themselves (a one-cycle
# stage d to stage t leaves no commit between them)
EXTRA := pipeline:LITERAL_O7 pipeline:BUG_O7

.PHONY: model clean

model:
	mkdir -p $(BUILD)
	./check.sh pass messages messages.m "$(messages_FLAGS)"
	./check.sh pass pipeline pipeline.m "$(pipeline_FLAGS)"
	./check.sh pass link link.m "$(link_FLAGS)"
	./check.sh pass link_TWO_FAULTS link.m "$(link_FLAGS)" TWO_FAULTS
	for switch in $(LINK_BROKEN); do ./check.sh fail link_$$switch link.m "$(link_FLAGS)" $$switch || exit 1; done
	for pair in $(EXTRA); do \
	  name=$${pair%%:*}; switch=$${pair#*:}; \
	  ./check.sh pass $${name}_$$switch $$name.m "$$( [ $$name = messages ] && echo '$(messages_FLAGS)' || echo '$(pipeline_FLAGS)')" $$switch || exit 1; \
	done
	for pair in $(BROKEN); do \
	  name=$${pair%%:*}; switch=$${pair#*:}; \
	  ./check.sh fail $${name}_$$switch $$name.m "$$( [ $$name = messages ] && echo '$(messages_FLAGS)' || echo '$(pipeline_FLAGS)')" $$switch || exit 1; \
	done
	@echo "model: all results as expected"

clean:
	rm -rf $(BUILD)
