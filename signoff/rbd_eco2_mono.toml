# Dervock-RBD release 1.3: power of a monochrome page
include = "signoff/rbd_eco2.toml"

# the pages run's third page, K alone at 180 degrees: tiles 10 to 15 start at core cycles 6930
# to 9540 (49.49 to 68.13 us), and the window keeps about 100 cycles inside them
[power]
workload = "+case=pages +phase_ns=5.3 +gap_percent=3 +gap_max=2 +seed=11 +vectors=build/eco2/src/tests/cases"
from_ns = 50310
to_ns = 67420
