Power of C0 by window
=====================

C0's second layout (runs/c0-second) was measured with sign-off's power and ir
checks on the three windows that B1's power record uses: the traffic window
(86,919.3 to 91,583.5 ns of the workload run), the idle phase before it
(power-on and ring programming, core idle) and the whole run. ``make
c0-power`` made all three runs with 4 cores each, on the build folder that
``make signoff-layout`` judged. The traffic window is C0's sign-off
configuration itself, and its figures equal that sign-off run's. The idle and
whole-run configurations are written by ``scripts/window_config.py``, since
the specification's limits fix the window and an including file cannot set it
again. Power and IR are estimates that rest on the memories' views (B1's power
record, section Memories).

Typical corner, functional mode, clk at 0.9766 ns, ring_clk at 10 ns.
Standard cells are ``power_mw`` less ``macro_power_mw``.

.. list-table:: C0 by window, B1 for comparison (mW, IR in % of 0.7 V)
   :header-rows: 1

   * - Figure
     - Traffic
     - Idle
     - Whole run
     - B1 traffic
     - B1 idle
     - B1 whole run
   * - ``power_mw``
     - 86.296
     - 60.869
     - 62.160
     - 93.306
     - 67.932
     - 69.203
   * - ``macro_power_mw``
     - 55.879
     - 55.752
     - 55.758
     - 55.906
     - 55.752
     - 55.759
   * - standard cells
     - **30.417**
     - **5.117**
     - **6.402**
     - 37.400
     - 12.180
     - 13.443
   * - ``clock_power_mw``
     - 7.049
     - 3.421
     - 3.603
     - 10.325
     - 7.114
     - 7.276
   * - ``sequential_power_mw``
     - 8.296
     - 1.615
     - 1.971
     - 11.076
     - 4.928
     - 5.242
   * - ``combinational_power_mw``
     - 15.072
     - 0.081
     - 0.828
     - 16.000
     - 0.137
     - 0.925
   * - ``leakage_power_mw``
     - 1.904
     - 1.937
     - 1.932
     - 1.923
     - 1.979
     - 1.970
   * - IR drop, VDD
     - 1.552 (10.9 mV)
     - 1.532 (10.7 mV)
     - 1.533 (10.7 mV)
     - 1.583
     - 1.558
     - 1.559
   * - IR drop, VSS
     - 1.381 (9.7 mV)
     - 1.314 (9.2 mV)
     - 1.314 (9.2 mV)
     - 1.522
     - 1.367
     - 1.375

The clock gates cut the standard cells' power by 19% at full load and by 58%
in the idle phase, where the lanes, the equalizer and the weight words no
longer see the clock. Over the whole run the standard cells take 6.40 mW
against B1's 13.44 mW. The worst drop point is ``memory_clock_driver_7`` on
the west edge for VDD in every window.

From ``power/instances.tsv`` by cell class (``make c0-power`` writes these
tables into ``build/c0_power/WINDOW.txt``):

.. list-table:: Standard cells by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Traffic
     - Idle
     - Whole run
   * - combinational logic
     - 39,191
     - 14.531
     - 0.077
     - 0.797
   * - registers
     - 7,121
     - 8.258
     - 1.602
     - 1.956
   * - clock tree
     - 1,519
     - 6.969
     - 3.384
     - 3.563
   * - hold buffers
     - 6,168
     - 0.536
     - 0.003
     - 0.029
   * - clock gates
     - 86
     - 0.080
     - 0.037
     - 0.040
   * - scan-only
     - 85
     - 0.031
     - 0.003
     - 0.005
   * - spare cells
     - 1,449
     - 0.012
     - 0.012
     - 0.012

Not measured: the slow and fast corners, and glitch power, which the power
check leaves out because its activity comes from a run without cell delays.
