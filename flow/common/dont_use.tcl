# Barred cells

# Bar the cells before any step that sizes or buffers, since the flow sets
# them only in some of its steps.
set_dont_use $::env(DONT_USE_CELLS)
