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
