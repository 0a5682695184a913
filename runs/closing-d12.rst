Closing runs EL1 and D12's route
=================================

E6 showed the ECO's repair and a converging second route on D11, but the session ended before that route did.
This record covers the ECO's legalisation change (EL1, a scratch run) and D12's detailed route with the ECO in
its session.


EL1: the ECO's legalisation with the unchanged cells locked
-----------------------------------------------------------

In E6 the detailed placer legalised the repair's new cells with every other cell free to move, so some
neighbours moved too and their nets were routed again. The ECO now locks every placed cell that keeps its
footprint while the detailed placer runs, and places it again after (commit f90af16), as the ECO notes of the
sign-off command's closing help describe. It also aims setup 10 ps above zero, since the nets that the repair
changes are timed with no wire at all (EST-0027).

EL1 ran ``eco.tcl`` of commit f90af16 up to the detailed route, in a scratch session on 4 threads, on D11's
``7_route_before_eco.odb`` of E6 with E6's extraction read back (``eco_before.spef``). Its log:

::

   cells locked for the detailed placement: 113057 of 121560
   Total cells:                     633
   Diamond Move Success:            633 (100.00%)
   max displacement           10.9 u
   nets whose pins changed, moved or were resized: 1525
   pre-existing cells moved: 16

.. list-table::
   :header-rows: 1

   * - D11's route
     - E6 (nothing locked, setup margin 0)
     - EL1 (unchanged cells locked, setup margin 10 ps)
   * - slew buffers
     - 23
     - 23
   * - hold buffers, hold at FF (estimate)
     - 560, +2.0 ps
     - 560, +2.0 ps
   * - setup repair
     - 223 resized, 62 pin swaps, 2 clones, 1 buffer
     - 293 resized (239 in threshold voltage), 138 pin swaps, 4 clones, 1 buffer
   * - setup at SS (estimate, changed nets without wires)
     - -13.3 ps
     - -9.5 ps
   * - nets changed
     - 1,722
     - 1,525

The locked placement moved only the 633 new and resized cells, and the 16 pre-existing cells that moved are the
resized ones. The count of changed nets fell by 197, so most of E6's 1,722 came from the repair itself rather
than from moved neighbours. EL1 did not route, so its effect on the second route is not measured here. The
setup figure remains the resizer's estimate: the repair could not clear ``crc_ok_reg``, the same endpoint as in
E6.
