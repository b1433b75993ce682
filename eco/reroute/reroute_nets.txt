# Nets of fit_partition rerouted after the post-route stage: the core period
# of the build (CORE_PERIOD_NS) and the net, one a line.
# _037759_ (run r19, commit 1d8b102): its Metal2 wiring at the A2 pin of
# _075776_ left a notch of 0.21 um at (410.30, 359.75), rule M2.b of the
# kit's deck, with no router marker.
8.000  _037759_
