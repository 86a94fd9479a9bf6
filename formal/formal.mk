# FORMAL PROOFS
# The event counters' handshake is proved with abc pdr, which gives an
# unbounded proof, and its covers are reached by smtbmc. A run passes only on
# sby's own DONE (PASS) line, so an error, an undecided result or a time-out
# fails it.
FORMAL_DIR       := build/formal
FORMAL_TIMEOUT   := 600
COUNTERS_SBY     := formal/event_counters/event_counters.sby
COUNTERS_TASKS   := safety liveness cover
COUNTERS_SOURCES := $(COUNTERS_SBY) $(wildcard formal/event_counters/*.sv) rtl/gbx_pkg.sv rtl/gbx_event_counters.sv

# Bad forms as patch:task:assertion. Each must fail that assertion. The
# last one is the design itself with the response bound one edge short.
COUNTERS_BAD := late_clear:safety:assert_fresh \
                counter_refire:safety:assert_fresh \
                settle_guard:safety:assert_fresh \
                settle_guard:liveness:assert_response \
                acknowledge_hold:safety:assert_once \
                :tight:assert_response

.PHONY: formal-counters formal-counters-bad

formal-counters: $(COUNTERS_TASKS:%=$(FORMAL_DIR)/counters/%.pass)
	@echo "formal-counters: $(COUNTERS_TASKS) passed"

$(FORMAL_DIR)/counters/%.pass: $(COUNTERS_SOURCES)
	@mkdir -p $(FORMAL_DIR)/counters
	@rm -f $@
	@timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/counters/$* $(COUNTERS_SBY) $* > $(FORMAL_DIR)/counters/$*.log 2>&1; \
	last=$$(grep -o 'DONE (.*' $(FORMAL_DIR)/counters/$*.log | tail -n 1); \
	echo "formal-counters $*: $${last:-no result}"; \
	case "$$last" in *"DONE (PASS, rc=0)"*) touch $@ ;; *) grep 'summary' $(FORMAL_DIR)/counters/$*.log; exit 1 ;; esac

# Each bad form runs on a patched copy of the RTL.
formal-counters-bad: $(COUNTERS_SOURCES) $(wildcard tests/cases/*_bad.patch)
	@status=0; \
	for entry in $(COUNTERS_BAD); do \
	  patch_name=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; assertion=$${rest#*:}; \
	  run=$(FORMAL_DIR)/counters_bad/$${patch_name:-design}_$$task; \
	  rm -rf $$run; mkdir -p $$run/rtl; \
	  cp rtl/gbx_event_counters.sv $$run/rtl/; \
	  if [ -n "$$patch_name" ] && ! patch -s -p1 -d $$run < tests/cases/$${patch_name}_bad.patch; then \
	    echo "formal-counters-bad $$patch_name: patch does not apply"; status=1; continue; \
	  fi; \
	  sed "s#^gbx_event_counters.sv rtl/#gbx_event_counters.sv $$run/rtl/#" $(COUNTERS_SBY) > $$run/event_counters.sby; \
	  if ! grep -q "^gbx_event_counters.sv $$run/rtl/" $$run/event_counters.sby; then \
	    echo "formal-counters-bad $$patch_name: source line not found in $(COUNTERS_SBY)"; status=1; continue; \
	  fi; \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $$run/sby $$run/event_counters.sby $$task > $$run/sby.log 2>&1; \
	  last=$$(grep -o 'DONE (.*' $$run/sby.log | tail -n 1); \
	  failed=$$(grep -o "failed assertion [^ ]*" $$run/sby.log | head -n 1 | sed 's/.*\./failed /'); \
	  echo "formal-counters-bad $${patch_name:-design} $$task: $${last:-no result} $$failed"; \
	  case "$$last" in *"DONE (FAIL, rc=2)"*) ;; *) status=1 ;; esac; \
	  case "$$failed" in "failed $$assertion") ;; *) echo "  expected $$assertion to fail"; status=1 ;; esac; \
	done; \
	exit $$status
