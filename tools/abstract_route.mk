# Routing trial of the hand-off abstracts in a test top

BUILD ?= build
LAYPNR ?= laypnr
ABSTRACT_ROUTE_DIR := $(BUILD)/abstract_route
ABSTRACT_ROUTE_SCRIPT := tests/abstract_route/route_trial.tcl
ABSTRACT_ROUTE_THREADS := 4
ABSTRACT_ROUTE_TIMEOUT := 600
ABSTRACT_ROUTE_OFFSET := 4.8

# Cases as name:abstract:macro:offset, each routed level with its pins and with the top pins moved along the edge
ABSTRACT_ROUTE_CASES := \
  ccm5:views/ccm5/ccm5.lef:ccm5:0 \
  ccm5-offset:views/ccm5/ccm5.lef:ccm5:$(ABSTRACT_ROUTE_OFFSET) \
  1.1:views/1.1/ccm.lef:ccm:0 \
  1.1-offset:views/1.1/ccm.lef:ccm:$(ABSTRACT_ROUTE_OFFSET)

# Closed copies of the ccm5 abstract, which the trial must fail
ABSTRACT_ROUTE_CLOSED := pins narrow bands

.PHONY: abstract-route abstract-route-closed

# Run the trial on each case, in a session of its own
# A session that crashes, times out or prints no verdict fails, as does a FAIL verdict.
abstract-route:
	@mkdir -p $(ABSTRACT_ROUTE_DIR)
	@status=0; \
	for case in $(ABSTRACT_ROUTE_CASES); do \
	  set -- $$(echo $$case | tr : ' '); name=$$1; lef=$$2; macro=$$3; offset=$$4; \
	  log=$(ABSTRACT_ROUTE_DIR)/$$name.log; \
	  echo "abstract-route: $$name, $$lef, top pins moved by $$offset um"; \
	  start=$$(date +%s%N); \
	  ROUTE_TRIAL_LEF=$$lef ROUTE_TRIAL_MACRO=$$macro ROUTE_TRIAL_NAME=$$name ROUTE_TRIAL_OFFSET=$$offset \
	    ROUTE_TRIAL_OUT=$(ABSTRACT_ROUTE_DIR)/$$name ROUTE_TRIAL_THREADS=$(ABSTRACT_ROUTE_THREADS) BUILD=$(BUILD) \
	    timeout $(ABSTRACT_ROUTE_TIMEOUT) $(LAYPNR) -no_splash -threads $(ABSTRACT_ROUTE_THREADS) \
	    -exit $(ABSTRACT_ROUTE_SCRIPT) > $$log 2>&1; \
	  result=$$?; \
	  echo "$$start $$(date +%s%N)" | awk -v name=$$name -v result=$$result \
	    '{printf "abstract-route: %s took %.1f s, exit %d\n", name, ($$2 - $$1) / 1e9, result}'; \
	  grep "^abstract-route $$name: \(nets\|PASS\|FAIL\)" $$log; \
	  if [ $$result -eq 124 ]; then \
	    echo "abstract-route: $$name timed out after $(ABSTRACT_ROUTE_TIMEOUT) s, see $$log"; \
	  fi; \
	  if [ $$result -ne 0 ] || ! grep -q "^abstract-route $$name: PASS$$" $$log; then \
	    grep -q "^abstract-route $$name: FAIL" $$log || echo "abstract-route: no verdict for $$name, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Run the trial on each closed copy, and pass only where it fails with its own verdict
abstract-route-closed:
	@mkdir -p $(ABSTRACT_ROUTE_DIR)/closed
	@status=0; \
	for part in $(ABSTRACT_ROUTE_CLOSED); do \
	  name=ccm5-closed-$$part; \
	  lef=$(ABSTRACT_ROUTE_DIR)/closed/ccm5_$$part.lef; \
	  log=$(ABSTRACT_ROUTE_DIR)/$$name.log; \
	  awk -v part=$$part -f tests/abstract_route/close_abstract.awk views/ccm5/ccm5.lef > $$lef || { status=1; continue; }; \
	  echo "abstract-route: $$name, $$lef"; \
	  ROUTE_TRIAL_LEF=$$lef ROUTE_TRIAL_MACRO=ccm5 ROUTE_TRIAL_NAME=$$name ROUTE_TRIAL_OFFSET=0 \
	    ROUTE_TRIAL_OUT=$(ABSTRACT_ROUTE_DIR)/$$name ROUTE_TRIAL_THREADS=$(ABSTRACT_ROUTE_THREADS) BUILD=$(BUILD) \
	    timeout $(ABSTRACT_ROUTE_TIMEOUT) $(LAYPNR) -no_splash -threads $(ABSTRACT_ROUTE_THREADS) \
	    -exit $(ABSTRACT_ROUTE_SCRIPT) > $$log 2>&1; \
	  result=$$?; \
	  grep "^abstract-route $$name: \(nets\|FAIL\|PASS\)" $$log | cut -c1-400; \
	  if [ $$result -ne 0 ] && [ $$result -ne 124 ] && grep -q "^abstract-route $$name: FAIL" $$log; then \
	    echo "abstract-route: $$name failed as it should"; \
	  else \
	    echo "abstract-route: $$name did not fail with a verdict (exit $$result), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
