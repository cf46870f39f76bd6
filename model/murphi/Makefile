# Murphi models

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODEL := $(ROOT)/model/murphi
BUILD := $(ROOT)/build/murphi

RUMUR ?= rumur
MODEL_CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

.PHONY: all tools faults clean
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

all: tools $(BUILD)/message.result $(BUILD)/lane-entries.result $(BUILD)/lane-pool.result
	@echo "murphi: all models passed"
	@grep -h "states," $(BUILD)/message.log $(BUILD)/lane-entries.log $(BUILD)/lane-pool.log

# Install rumur from Debian where it is missing and apt-get can run
tools:
	@command -v $(RUMUR) >/dev/null || ! command -v apt-get >/dev/null || \
		{ echo "murphi: installing rumur from Debian"; apt-get install -y -qq rumur >/dev/null; } || true
	@command -v $(RUMUR) >/dev/null || { echo "murphi: $(RUMUR) not found" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "murphi: $(MODEL_CC) not found" >&2; exit 1; }
	@command -v timeout >/dev/null || { echo "murphi: timeout not found" >&2; exit 1; }
	@mkdir -p $(BUILD)

# Model sources. The lane model runs in two configurations, each without the
# cover points that its sizes cannot reach.
$(BUILD)/message.m: $(MODEL)/message.m | tools
	cp $< $@

$(BUILD)/lane-entries.m: $(MODEL)/lane.m | tools
	sed -e '/cover "pool: /d' $< > $@

$(BUILD)/lane-pool.m: $(MODEL)/lane.m | tools
	sed -e 's/^  POOL: false;/  POOL: true;/' -e '/cover "entries: /d' $< > $@
	grep -q '^  POOL: true;' $@

# Verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only with exit status 0 and the verifier's own verdict.
$(BUILD)/%.result: $(BUILD)/%.bin
	@echo "murphi: checking $* (limit $(TIME_LIMIT) s)"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "murphi: $* ran past $(TIME_LIMIT) s" >&2; exit 1; fi; \
	grep -E "cover|states," $(BUILD)/$*.log | grep -v "states explored" | sed 's/^/murphi: $* /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
		sed -n '/error trace for the error/,/^Startstate/p' $(BUILD)/$*.log | head -5 >&2; \
		echo "murphi: $* failed, see $(BUILD)/$*.log" >&2; exit 1; fi
	@grep "states," $(BUILD)/$*.log > $@

# Planted faults. Each variant must build, must differ from its model, and
# must stop with an error that matches its pattern (grep -E), or the target
# fails.
FAULTS := \
	base-timer-idle \
	base-timer-entry \
	base-timer-no-restart \
	no-probe \
	no-interlock \
	interlock-misses-c \
	interlock-no-connection \
	ignore-other-claim \
	ignore-pending-reserve \
	ignore-offers-in-c

fault_base-timer-idle_model := message
fault_base-timer-idle_sed := s/^  base_timer & base < MESSAGES & !HasEntry(base)$$/  base < MESSAGES \& !HasEntry(base)/
fault_base-timer-idle_expect := invariant "timeout only after the message was sent" failed

fault_base-timer-entry_model := message
fault_base-timer-entry_sed := s/^  base_timer & base < MESSAGES & !HasEntry(base)$$/  base_timer \& base < MESSAGES/
fault_base-timer-entry_expect := invariant "status matches the accepted packets" failed

fault_base-timer-no-restart_model := message
fault_base-timer-no-restart_sed := s/^    base_timer := base < MESSAGES & top > base + 1;$$/    base_timer := false;/
fault_base-timer-no-restart_expect := invariant "quiescent receiver holds no partial message" failed

fault_no-probe_model := message
fault_no-probe_sed := s/^  sender_base < MessagesSent() & !probe_flight$$/  false/
fault_no-probe_expect := deadlock

fault_no-interlock_model := lane-entries
fault_no-interlock_sed := s/^  return Blocks(issue);$$/  return false;/
fault_no-interlock_expect := Assertion failed: .*stale (context|home entry|overflow)

fault_interlock-misses-c_model := lane-entries
fault_interlock-misses-c_sed := s/^  return exists s: stage_t do Conflicts(r, stage\[s\].req) endexists;$$/  return exists s: stage_t do s != C \& Conflicts(r, stage[s].req) endexists;/
fault_interlock-misses-c_expect := Assertion failed: .*stale (context|home entry|overflow)

fault_interlock-no-connection_model := lane-entries
fault_interlock-no-connection_sed := s/^  if HasConn(younger.kind) & HasConn(older.kind) & younger.conn = older.conn then$$/  if false then/
fault_interlock-no-connection_expect := Assertion failed: .*stale (context|home entry|overflow)

fault_ignore-other-claim_model := lane-pool
fault_ignore-other-claim_sed := s/^                & !other_answer.pop;$$/                ;/
fault_ignore-other-claim_expect := both lanes pop at one edge|pop from an empty FIFO|descriptor popped twice

fault_ignore-pending-reserve_model := lane-pool
fault_ignore-pending-reserve_sed := s/^  free_slots := RING - ring_used - Reserves();$$/  free_slots := RING - ring_used;/
fault_ignore-pending-reserve_expect := completion ring overrun

fault_ignore-offers-in-c_model := lane-pool
fault_ignore-offers-in-c_sed := s/^  if stage\[C\].req.valid & offer.pop then n := n + 1; endif;$$/  n := n;/
fault_ignore-offers-in-c_expect := pops an empty FIFO|pop from an empty FIFO|descriptor popped twice|both lanes pop at one edge

faults: $(addprefix $(BUILD)/fault-,$(addsuffix .caught,$(FAULTS)))
	@echo "murphi: every planted fault was caught"

$(BUILD)/fault-%.m: $(BUILD)/$$(fault_$$*_model).m
	sed -e '$(fault_$*_sed)' $< > $@
	@if cmp -s $@ $(BUILD)/$(fault_$*_model).m; then \
		echo "murphi: fault $* changed nothing" >&2; rm -f $@; exit 1; fi

$(BUILD)/fault-%.caught: $(BUILD)/fault-%.bin
	@echo 'murphi: planted fault $*, expecting: $(fault_$*_expect)'
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/fault-$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "murphi: fault $* ran past $(TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qE '$(fault_$*_expect)' $(BUILD)/fault-$*.log; then \
		echo "murphi: fault $* was not caught, see $(BUILD)/fault-$*.log" >&2; exit 1; fi
	@grep -m1 -E '$(fault_$*_expect)' $(BUILD)/fault-$*.log | sed 's/^[[:space:]]*/murphi: caught: /'
	@touch $@

clean:
	rm -rf $(BUILD)
