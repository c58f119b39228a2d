# Slice timing repair settings

# Margins in ps over the constraints, for the routes and extraction to come
set setup_margin 10

# Hold at 15 ps left 13 ps at sign-off's fast corner, which covers the 4 to 6 ps that the top's flat
# timing loses inside a block. A margin of 25 ps doubled the hold buffers to 6,000 for 22 ps.
set hold_margin 15
