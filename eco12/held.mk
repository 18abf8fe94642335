# The held-select case on release 1.2's copy
