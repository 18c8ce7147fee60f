# Core clock of the own simulations and macro power floors

# Take the core_clk period from the design description, which also sets the testbench's period, so that the two
# cannot part. A value given on the command line replaces it, in sub-makes as well.
CLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ifndef CORE_PERIOD_NS
CORE_PERIOD_NS := $(shell python3 $(CLOCK_ROOT)/scripts/clock_periods.py $(CLOCK_ROOT)/design.json)
endif
ifeq ($(strip $(CORE_PERIOD_NS)),)
$(error no core_clk period for the own simulations, see the message above)
endif
