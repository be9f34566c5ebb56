S2, the spare report's loop and contention rules
================================================

The spare report (``scripts/check_spares.tcl``) gained two rules:

- A used spare whose output reaches only other used spares is followed through them, and fails
  unless the chain reaches a port or a pin of the design. Used spares that drive only each other,
  in a loop or a chain that ends nowhere, fail.
- Every signal net is read for more than one driver (a cell or macro output, or an input port).

Both were run on run R6's final databases of ECO 1, ECO 2 and the grade, with each level's list of
used spares, and passed::

    ECO 1:  check_spares: 0 of 51961 signal nets have more than one driver
    ECO 2:  check_spares: 3 of 3 connected used spares reach a port or a pin of the design
            check_spares: 0 of 51964 signal nets have more than one driver
    grade:  check_spares: 0 of 52242 signal nets have more than one driver

``make spares-case`` on R6's ECO 1 database builds two more bad inputs and saw the report fail on
each, with every earlier case as before::

    spares case loop: 'FAIL used: spare_[0-9_]*_nand2_1 is on the used list but its output reaches only used spares that reach no port and no pin of the design (spare_[0-9_]*_inv_1)' seen
    spares case contention: 'FAIL contention: net [^ ]* has 2 drivers: ' seen

The loop case uses a NAND and an inverter of one group that drive only each other; the earlier
report passed it, since each output had a load on a used spare. The contention case puts a spare
buffer's output on ``scr_tile_ready``, beside that port's own driver.
