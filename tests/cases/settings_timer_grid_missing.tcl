# Flow settings whose macro grid leaves out the timer macros, so their supply
# pins stay off the grid. The power grid stage must stop on them.
set macro_masters {fakeram_256x128}
