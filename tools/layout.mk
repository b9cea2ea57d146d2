# laypnr runs every OpenROAD step of the layout flow
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# laypnr's hold repair also pads ends that meet the margin narrowly. With this option it aims
# at HOLD_SLACK_MARGIN alone, after the tree, at global route and in the ECO: on the global
# route of the top it had put some 1,300 buffers on bank outputs with 43 ps of hold slack at
# FF, and on the routed tracker 259 buffers where one repaired the one end that missed.
export HOLD_REPAIR_ARGS ?= -hold_missed_only
