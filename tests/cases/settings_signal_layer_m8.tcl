# Flow settings that let signals route on M8, which carries power only.
# check_floorplan must fail on them (make check-floorplan-bad).
set signal_layers {M2 M8}
