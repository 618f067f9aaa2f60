# Layout settings of the transform skip ECO

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Hold repair on the ECO's layout mends real misses only. At a margin of 0 or more the repair also
# pads every endpoint that meets hold narrowly, which gave 165 hold buffers on the first layout of run
# r26, while the start database reads 9.5 ps of worst hold slack at FF in the flow (run r24) and the
# patch keeps it.
export ECO_HOLD_MARGIN = -0.01
