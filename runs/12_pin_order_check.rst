12 Pin order against the interface specification
=================================================

Commit c5a211b. The floorplan check was run on the databases of run 10 (commit
be77ab9): the placed 4_place.odb, the routed 6_final.odb and the abstract
rate_est.lef of ``make views``. No stage of the flow was run again.

What changed
------------

Before this commit the check compared the placed pins with the pin-order file
only, so a file that left the interface specification's order would have
passed together with the floorplan that it drove. The check now reads the
Ports and Pin order sections of the interface specification itself. It takes
each port's width at C = 3 from the ports table, the west order from the pin
table, and the west layers, the north order and layer and both pin counts from
the text of the Pin order section. Any pin-table line or port row that it
cannot read is a failure. The pin-order file, the database and the abstract LEF
are then compared with that order pin by pin. The interface specification now
says that M4 is the southmost west layer, which the floorplan has always used.

The abstract LEF is the file named by ``ABSTRACT_LEF``, which ``make signoff``
sets. Without that variable a routed database (one with signal wires) is held
to build/rate_est/views/rate_est.lef, and a placed one is not held to a LEF,
since CI checks it before any views exist. A named LEF that is missing fails.

Commands
--------

The check was run from the clone with 2 threads::

   openroad -exit -no_init -threads 2 flow/check_floorplan.tcl
   PLACED_DB=build/rate_est/6_final.odb ABSTRACT_LEF=build/rate_est/views/rate_est.lef \
     openroad -exit -no_init -threads 2 flow/check_floorplan.tcl

It took 6.6 s on the placed database and 29 s on the routed one, most of it in
reading the databases. The previous check took 5.6 s and 7.0 s in two runs on
the placed database, so the new items are within the spread between runs.

Good inputs
-----------

Both runs ended with ``floorplan check: all passed``. The pin lines of the
routed run::

   pass: doc/interface.rst pin table read: 6 west groups of 34 ports on M4 and M6, 11 north ports on M5 (0 misses)
   pass: pin table totals 206 110 82 106 342 37, 883 west and 98 north pins, as the port widths give (0 misses)
   pass: flow/pin_order.txt follows the pin table, 883 west and 98 north pins (0 misses)
   pass: 883 west and 98 north pins listed for 981 signal ports
   pass: west pins in order, south to north, alternating M4 and M6 (0 misses)
   pass: north pins in order, west to east, on M5 (0 misses)
   pass: clk at 75.084 um, the middle of the north edge is 75.087 um
   pass: abstract build/rate_est/views/rate_est.lef size 150.174 225.261 um, the die 150.174 225.261 um
   pass: abstract: 883 west and 98 north pins listed for 981 signal ports
   pass: abstract: west pins in order, south to north, alternating M4 and M6 (0 misses)
   pass: abstract: north pins in order, west to east, on M5 (0 misses)
   pass: abstract: clk at 75.084 um, the middle of the north edge is 75.087 um

The placed run printed the same first seven lines, and then
``not checked: abstract LEF, since the database is not routed and
ABSTRACT_LEF is not set``.

Bad inputs
----------

Each bad input is a scratch copy outside the clone, and every run exited 1.
A swapped pair fails only the item that reads the swapped copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - result
   * - pin-order file with ``map_valid`` and ``map_ready`` swapped
       (``PIN_ORDER``)
     - ``FAIL: .../pin_order_swapped.txt follows the pin table, 883 west
       and 98 north pins (2 misses)``, after ``west pin 398 is map_ready,
       the pin table gives map_valid`` and the line for pin 399
   * - placed database with the pin shapes of ``map_index[0]`` and
       ``map_index[2]`` (both M4) swapped in an odb session
     - ``FAIL: west pins in order, south to north, alternating M4 and M6
       (2 misses)``, after ``map_index[2] on M4 at 0.0 110.304, expected M4
       on the west edge north of the previous pin``
   * - routed database with the same swap, and the good LEF
     - the same failure, and the four abstract lines pass
   * - LEF with the ``RECT`` lines of ``map_index[0]`` and ``map_index[2]``
       swapped, with the good routed database
     - ``FAIL: abstract: west pins in order, south to north, alternating M4
       and M6 (2 misses)``
   * - routed database with ``ABSTRACT_LEF`` naming a missing file
     - ``FAIL: abstract LEF .../none.lef not found``
   * - routed database without ``ABSTRACT_LEF``, run from a scratch tree
       whose build folder has no views
     - ``FAIL: abstract LEF build/rate_est/views/rate_est.lef not found``
   * - interface specification whose continuation row ``res_bv_ref`` lost
       its literal marks (``INTERFACE_SPEC``)
     - ``unparsed pin table line:        res_bv_ref`` and four failures: the
       table read, the totals (group 2 has 106 of 110), the pin-order file
       (571 misses) and the pin count (879 for 981 ports)
   * - interface specification with the ``map_index`` width written as
       ``24C`` alone
     - an unparsed port row for ``map_index``, with the table read, the
       totals and the pin-order file failing
   * - interface specification that does not exist
     - ``cannot be read``, and every item read from it fails

What is not checked
-------------------

The check compares the first shape of each pin. It holds the order, the edge
and the layer, not the pin pitch or the distance between pins. The north order
is read from a sentence of the Pin order section rather than from a table, so
a rewording of that sentence fails the check until the pattern is changed with
it.
