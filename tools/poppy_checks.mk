# PROJECT CHECKS ON THE SIMULATOR
# Four-state runs of the project's own testbenches, at most 4 threads. The kit's SRAM models need FUNCTIONAL,
# and the kit's cell models run without their specify blocks.
SIM_CHECK_OPTIONS = --threads 4 --build-threads 4 -nospecify +define+FUNCTIONAL

# $(1) file list, $(2) testbench top, $(3) seed
SIM_CHECK = $(SIM_RUN) $(SIM_CHECK_OPTIONS) -f $(1) --top $(2) --seed $(3)

# WAVEFORMS
# $(1) value change dump written by a run
SIM_WAVES = -vcd $(1)
