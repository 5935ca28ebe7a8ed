r27: the partitions rebuilt from the repository on a new machine
==================================================================

The build folder of r20 to r26 did not survive a change of machine, so no
database, GDS or view of those runs remained. r27 rebuilds the partitions from
the repository alone: ``make lane`` and ``make head`` side by side in one
checkout of commit d6a603e, 8 threads each, on an empty build folder.

Repeatability
-------------

Both partitions came out as their earlier runs, figure for figure, at every
stage that reports one: the lane as r24 and the head as r20. From the r27 logs::

    lane  wns_ps 13.9 (placement), 6.7 (tree), 12.9 (global route)
    lane  [INFO FLW-0024] u_bank/g_sram\[0\].u_sram/u_ram clock at 275.5 ps against a target of 274.6 ps (25 nets tried)
    lane  [INFO FLW-0041] setup pass (func mode), routed again: setup 13.8 ps (TNS 0.0), hold 22.5 ps (TNS 0.0)
    lane  [INFO FLW-0041] hold pass (func mode), routed again: setup 13.8 ps (TNS 0.0), hold 9.0 ps (TNS 0.0)
    lane  [INFO FLW-0041] shift pass (shift mode), routed again: setup 3526.6 ps (TNS 0.0), hold 9.0 ps (TNS 0.0)
    head  wns_ps 17.8 (placement)
    head  [INFO FLW-0041] hold pass (func mode), routed again: setup 14.1 ps (TNS 0.0), hold 3.0 ps (TNS 0.0)
    head  [INFO FLW-0041] shift pass (shift mode), routed again: setup 3640.3 ps (TNS 0.0), hold 4.6 ps (TNS 0.0)

The final reports (extracted, ``reports/6_final_*.txt``) read, for the lane,
setup +5.3 ps at SS and hold +9.0 ps at FF, and for the head setup +15.3 ps at
SS and hold +4.6 ps at FF.

Stage times with the two partitions side by side (from the logs' times):

.. list-table::
   :header-rows: 1

   * - stage
     - lane
     - head
   * - synthesis to power grid
     - 2 min
     - 3 min
   * - placement
     - 16 min
     - 23 min
   * - tree
     - 21 min
     - 29 min
   * - global route
     - 12 min
     - 23 min
   * - detailed route
     - 34 min
     - 37 min
   * - ECO (setup, hold and shift passes)
     - 102 min, 71 of them in the hold pass
     - 58 min
   * - final database, GDS, reports and views
     - 5 min
     - 7 min

The lane's hold pass met three pins without an access point (``FLW-0045``), as
r24 did, and each cost a detailed-routing round of about 20 minutes.

The head's sign-off
-------------------

``signoff run signoff/nrx_head.toml -j 4 --record`` on the rebuilt head:
SIGNOFF PASS, 28 checks passed, setup +15.3 ps at SS and hold +4.56 ps at FF,
the same figures as r20, which left ``runs/signoff.csv`` unchanged
(``runs/excerpts/r27_head_signoff.txt``)::

    SIGNOFF PASS nrx_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's products lost to a stamp fault
-----------------------------------------

The head's first make, started one second after the lane's, failed on the tools
stamp: both makes wrote the same temporary file, and the lane's make moved it
away under the head's (``mv: cannot stat 'build/stamps/tools.new'``). The lane's
synthesis stamp was taken on the tools stamp as that race left it. When the
top's make then wrote the tools stamp afresh, the lane's synthesis stamp no
longer matched, and the make removed the lane's synthesis netlist and, stage by
stage, every later product of the lane, its final database, GDS and views among
them, as the stamps are meant to when an input changes. The lane's sign-off run,
started a minute before on those products, was stopped. The head's stamps were
taken after the race and stayed current.

The temporary file now carries the shell's process id (commit 2c510dd), and two
makes writing the stamp together leave it whole. The lane is being built again
from its synthesis in the same checkout at that commit (``make lane``).
