# Top timing repair settings

# Margins in ps over the constraints, for the routes and extraction to come
set setup_margin 10
set hold_margin 10
