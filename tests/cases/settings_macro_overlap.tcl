# Flow settings whose bank channel is negative, so each bank's two macros
# overlap. The floorplan must stop on the illegal macros.
set bank_channel -10.0
