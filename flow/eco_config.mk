# Layout settings of the transform skip ECO

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Hold repair on the ECO's layout aims at 5 ps, under the 9.5 ps of worst hold slack that the start
# database reads in the flow at FF (run r24), so that it pads the new paths and leaves the others.
export ECO_HOLD_MARGIN = 5
