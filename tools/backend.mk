# command lines and options of the back-end stages that only the layout tool takes

# one layout stage with its own environment: LAYOUT_WITH "VAR=value ..." LOG SCRIPT
LAYOUT_WITH = env $(1) $(LAYOUT) $(2) $(3) > /dev/null

# GDS: klayout in batch mode on a Python script with named values
STREAM = klayout -zz -r
