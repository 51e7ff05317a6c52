# command lines and options of the back-end stages that only the layout tool takes

# one layout stage with its own environment: LAYOUT_WITH "VAR=value ..." LOG SCRIPT
LAYOUT_WITH = env $(1) $(LAYOUT) $(2) $(3) > /dev/null

# delay files with a value on every arc, also those that no condition of the cell uses
SDF_OPTIONS = -compute_unused_arcs

# power recovery by cell sizes alone
RECOVERY_OPTIONS = -sequence size

# GDS: klayout in batch mode on a Python script with named values
STREAM = klayout -zz -r

# pictures of a DEF: KLayout in batch mode on a Python script with named values, since the
# layout tool draws none
DRAW = klayout -zz -r
