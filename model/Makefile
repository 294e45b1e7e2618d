# ============================================================================
# Makefile : reference model, tables, cases and cycle estimate
# ============================================================================

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(HERE)/..)
BUILD   ?= /var/cache/malaita/model
MODEL   := $(BUILD)/rc_model

CFLAGS  := -std=c99 -O2 -Wall -Wextra
SOURCES := $(addprefix $(HERE)/,rc_main.c rc_model.c rc_banks.c rc_cases.c rc_cycles.c rc_check.c)
HEADERS := $(addprefix $(HERE)/,rc_model.h rc_tables.h)

.PHONY: all tables cases estimate check

all: $(MODEL)

$(MODEL): $(SOURCES) $(HEADERS)
	mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ $(SOURCES)

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

tables:
	python3 $(ROOT)/scripts/gen_tables.py
	$(MAKE) -f $(HERE)/Makefile BUILD=$(BUILD) all
	$(MODEL) banktable $(ROOT)/doc/bank_table.inc.rst

cases: $(MODEL)
	$(MODEL) cases $(ROOT)/tests/cases

# ----------------------------------------------------------------------------
# Estimate and self-test
# ----------------------------------------------------------------------------

estimate: $(MODEL)
	$(MODEL) estimate

check: $(MODEL)
	$(MODEL) check
