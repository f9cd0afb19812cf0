# ----------------------------------------------------------------------------
# grade_950.tcl : top settings of the 950 MHz grade
# ----------------------------------------------------------------------------

# outline
# The grade's slice is 3.024 um wider than release 1.1's, so the die is
# 6.048 um wider, rounded up to the site, with the strips and channels kept.
set top_frozen_outline {252.558 388.800}
