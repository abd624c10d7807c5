Release 1.0
===========

Release 1.0 hands both databases of ``malvern_dvc`` to the chip top: run r10,
the frozen database on the original kit, and run r11, the kit update ECO on
it. Both were built on this machine from a build folder that started empty,
and both release runs give SIGNOFF PASS.

.. list-table:: Release runs
   :header-rows: 1

   * - Configuration
     - Database
     - Verdict
     - Wall time (s)
   * - ``signoff/malvern_dvc.toml``
     - ``build/flow/final.odb`` (r10)
     - SIGNOFF PASS, 30 passed
     - 1,602
   * - ``signoff/malvern_dvc_eco.toml``
     - ``build/eco/final.odb`` (r11)
     - SIGNOFF PASS, 31 passed
     - 1,790

A release compares its figures with the record, so each followed a run of
every check but DRC with ``--record`` (1,169 s and 1,346 s). A release of over
10,000 cells runs the kit's main DRC deck only. A plain full run of r10 then
ran the extra rule sets as well and gave SIGNOFF PASS (DRC 5,133 s). They
were not run on r11.

What was built and run, in order, with wall times on this machine (12 threads
for the flow, routing pinned to 12, 8 threads for the ECO):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - flow to ``drt.odb`` (synthesis to detailed route)
     - 2,725 s
   * - first and second ECO round, each after sign-off's extraction of its input
     - 1,488 s and 1,206 s, about 2 minutes each for the extraction
   * - fillers, metal fill, GDS, picture
     - about 3 minutes
   * - kit update ECO with sign-off's extraction of the start
     - 863 s
   * - record and release runs, frozen
     - 1,169 s and 1,602 s
   * - record and release runs, ECO
     - 1,346 s and 1,790 s
   * - views of both databases and their checks
     - about 25 minutes each, on 2 threads
   * - own checks (targets, planted faults, shift simulations, ECO checks)
     - about 15 minutes, on 2 threads

The two chains after the flow ran side by side. ``make signoff`` runs the
same steps, but it was not run as one command from a clean clone, so its own
time is not measured. From these figures it takes about three and a half
hours, which fits a working day.

.. list-table:: Hand-off views (``make views``)
   :header-rows: 1

   * - Set
     - Database
     - Liberty against flat timing (limit 10 ps)
     - LEF pins
   * - ``build/views/frozen``
     - r10
     - within 0.8 ps at slow, typical and fast
     - 115 equal
   * - ``build/views/eco``
     - r11
     - within 0.9 ps at slow, typical and fast
     - 115 equal

Each set holds the GDS, the netlist with and without supply pins, the LEF
abstract, a Liberty model per corner written with that corner alone, sign-off's
SPEF per corner and a stand-alone SDC per mode. The chip integrator's notes
are in the integration notes document.
