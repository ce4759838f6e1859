# Four-state simulation of the RTL top: Poppy, which starts every variable
# unknown. $(1) is a cache folder for the compiled design.

FOURSTATE_SIM = TMPDIR=/tmp poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4 --cache $(1) --seed 1
