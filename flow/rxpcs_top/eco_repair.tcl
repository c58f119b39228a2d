# Timing repair settings after a functional ECO
# The Makefile no longer uses these settings, which run at commit 55af12e

# Margins in ps over the constraints, on the flow's extraction. At run R17's ECO'd top the flow
# read the worst hold 2.1 ps better than sign-off (+12.7 against +10.6 ps at the fast corner),
# and the worst setup 12 ps worse (+48.4 against +60.6 ps at the slow corner). A margin of 5 ps
# covers the hold difference twice, and no end that sign-off would pass gets repaired.
set eco_repair_hold_margin 5
set eco_repair_setup_margin 5
