# Gate-level simulation of the layout's netlist, for the power runs and the
# scan shift: Poppy in four states with the cells' timing off.
# $(1) is a cache folder for the compiled design.

NETLIST_SIM_THREADS ?= 4
NETLIST_SIM = TMPDIR=/tmp poppy sim --timescale 1ns/1ps --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) \
              --cache $(1) -nospecify --seed 1

# Net activity of the bench's design from a time in ps: $(1) SAIF file, $(2) start
NETLIST_ACTIVITY = --activity $(1) --activity-scope dibber_udc_tb.dut --activity-from $(2)

# Verilog netlist of a DEF, for the power runs, the scan shift and the
# equivalence of the final layout: the script follows the command
NETLIST_WRITER = laypnr -threads 1 -no_init -exit

# Timer of the power reports. Release 1.0 and 1.1 keep openroad, since their
# hand-off power reports are compared with kept manifests. Release 1.2 takes
# laypnr, which gives the pins on the SRAM macros' output nets the activity
# that the SAIF file names, where openroad gives them none
# (logs/laypnr_power_tables.txt).
POWER_TOOL ?= openroad
power_timer_openroad = openroad -no_init -exit
power_timer_laypnr   = laypnr -threads 1 -no_init -exit
POWER_TIMER = $(or $(power_timer_$(POWER_TOOL)),$(error POWER_TOOL=$(POWER_TOOL) names no timer: openroad or laypnr))

# Power runs of releases 1.2 and 1.3 (make signoff-eco2, make signoff-eco3,
# at commit 3c6d6ca)
ECO2_POWER = POWER_TOOL=laypnr
ECO3_POWER = POWER_TOOL=laypnr

# Timer of make metrics, whose clock latencies in laypnr differ from
# openroad's by 0.1 ps at most (logs/laypnr_metrics.txt)
METRICS_TOOL ?= laypnr
METRICS_TIMER = $(or $(power_timer_$(METRICS_TOOL)),$(error METRICS_TOOL=$(METRICS_TOOL) names no timer: openroad or laypnr))
