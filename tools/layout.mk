# laypnr runs every OpenROAD step of the layout flow
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# laypnr's hold repair also pads ends that meet the margin narrowly. On a routed database the
# ECO repairs only the ends that miss it: on the routed tracker that took one buffer, where
# the padding took 259.
export ECO_HOLD_ARGS ?= -hold_missed_only
