====
Runs
====

Each row is one flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 10% on the memories and 30 ps of setup
uncertainty. Every figure rests on the memories' typical-only views, so it is
an estimate. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC count
     - Cell area (um²)
     - Record
   * - synth-trial
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 7,270.7
     - :doc:`synth-trial`
   * - place-trial
     - detailed placement
     - +96.5
     - 0
     - not run
     - not run
     - not run
     - 7,485
     - :doc:`place-trial`
   * - place-base
     - detailed placement
     - +122.8
     - 0
     - not run
     - not run
     - not run
     - 7,503.6
     - :doc:`place-base`

Cell areas exclude taps and macros. The synthesis figure is before the scan
swap.
