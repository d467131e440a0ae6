# Routed parasitics in the open tool, with the platform's cut resistances:
# $(call extract_rc,DEF,LEFS,SPEF)

EXTRACT_TCL := $(dir $(lastword $(MAKEFILE_LIST)))extract_rc.tcl
extract_rc = RC_DEF=$(1) RC_LEFS="$(2)" RC_SPEF=$(3) RC_RULES=$(PLATFORM_DIR_ASAP7)/rcx_patterns.rules \
  PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) openroad -no_splash -threads $(TOOL_THREADS) -exit $(EXTRACT_TCL) \
  > $(3).log 2>&1 || (tail -20 $(3).log; exit 1)
