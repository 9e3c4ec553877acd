include $(dir $(lastword $(MAKEFILE_LIST)))../rel13/config.mk

# release 1.3.1's function with the grade's timing changes, at 100 MHz
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/rel14/synth/eolienne_ndc.v
export CLK_PERIOD = 10.0

# setup margins in force: at each stage the larger of release 1.2's and the
# grade's own
export SETUP_MARGINS_FILE = $(PROJECT_DIR)/setup/margins_rel12.txt $(PROJECT_DIR)/setup/margins_rel14.txt

# gate copies at 35 fF in place of 45 fF. At 10 ns the placer spreads the
# FIFO's word registers toward the quantizer, and at 45 fF the copies of
# their gates drove leaves 200 um apart and arrived 0.15 ns after every
# other branch (skew figure 0.603 ns on the first full layout). At 30 fF the
# window's light copies beside their taps arrived early instead (clk spread
# 0.695 ns at ss); 35 fF gave 0.374 ns and 40 fF 0.433 ns (run rg03).
export REL12_COPY_LOAD = 35

# release 1.0's core width, kept with the outline: the grade's netlist is
# larger, and 46% of it would widen the core by 4.6 um and move the ends of
# every met5 strap, so that the abstract would no longer be release 1.1's
export OUTLINE_CORE_WIDTH = 3549.82
