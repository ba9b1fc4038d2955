include $(dir $(lastword $(MAKEFILE_LIST)))config_route.mk

# ECO on the routed database. Scan inputs in SHIFT count from the mean arrival of all three trees, and the
# repair of the earlier stages, with both corners in one session, sees other fast-corner arrivals than sign-off
# does, which left one of them 0.6 ps short. The ECO times that mode at the fast corner alone, on the extraction,
# and buffers every endpoint under 12 ps, about the margin that the functional modes keep at FF.
export KVX_ECO_SDC = $(KVX_ROOT)/constraints/kvx_rx_shift.sdc
export KVX_ECO_HOLD_MARGIN = 12
export KVX_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
