export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
DOC_PYTHON ?= python3

SIGNOFF_CONFIG = signoff/shannon_gbx.toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci docs signoff-ci signoff-early signoff

all: place

-include tb/bench.mk
-include models/model.mk
-include scripts/checks.mk
-include flow/flow.mk
-include formal/formal.mk

# DOCUMENTS
docs:
	@for file in doc/*.rst; do \
	  $(DOC_PYTHON) -c "import sys, docutils.core; docutils.core.publish_doctree(open(sys.argv[1]).read(), source_path=sys.argv[1], settings_overrides={'halt_level': 2, 'report_level': 2})" $$file || exit 1; \
	done
	@echo "documents: $(words $(wildcard doc/*.rst)) read without error"

# SIGN-OFF
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

signoff-early:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/3_place.odb --out build/signoff/ci_early

# Every stage to GDS and the hand-off views, then the command with its
# record and our own checks. Both run to the end, and either one failing
# fails the target.
signoff: handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	scripts/own_checks.sh || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	@scripts/ci.sh
