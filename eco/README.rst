ECO 1
=====

ECO 1 makes version 2 of the block: the count beat of each result carries the stop reason and the hypothesis count,
and ID_STATUS reads version 2 (Interface, section Result stream). The RTL, bench, model, cases and scripts of
release 1.1 are frozen, so that make still rebuilds its routed database. Every change to them is a patch here, which
make applies to a copy, and the layout change is a scripted stage on the release 1.1 database.

Patches
-------

``make eco-src`` copies rtl/, tb/, model/, tests/ and design.json to build/eco/src and applies the patches there with
``patch -p1``, in this order. A patch that does not apply stops the target.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Patch
     - Changes
   * - rtl.patch
     - The control latches a rule stop and hands the stop reason and the low 16 bits of its hypothesis counter to the
       result unit with the result. The result unit holds them behind its clock gate and sends them in beat 8. The
       register port's identifier reads version 2.
   * - model.patch
     - The reference model's ninth result word carries the reason and the count. The case generator adds cases for
       each reason and hazard, and every case under tests/cases is generated again from the patched model.
   * - bench.patch
     - The top-level bench reads the copy's cases, checks the new fields of every result and reads ID_STATUS as
       version 2, with new runs for the new cases. design.json names the copy's files and the new runs. The register
       port's unit bench and the four-state reset check expect version 2. A unit bench of the result stage checks
       beat 8 bit for bit on random 16-bit counts with each reason.

Build
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Does
   * - ``make eco-synth``
     - The reference netlist: the copy's RTL through the release's synthesis script and settings, into
       build/eco/synth. It is files.synth of signoff/zumaia_hge_eco1.toml.
   * - ``make eco-count``
     - ``cones.py``: the registers that are new or changed against the release netlist, their cones, the count and
       the targets (build/eco/diff/count.txt), and the plan of the layout stage.
   * - ``make eco-layout``
     - ``layout.tcl`` on build/layout/final.odb, into build/eco/layout: the cones, the dead gates removed, placement
       with every start cell locked, scan, clocks, repair of the new cells, incremental routing and fill.
   * - ``make eco-gds``, ``make eco-views``
     - The ECO's GDS and its views, into build/eco/views. The views under views/ are these; release 1.1's are under
       views/release-1.1.
   * - ``make eco-signoff``
     - The project's checks on the ECO's layout (view QA, the frozen exceptions, floorplan, clock trees, SLVT share,
       scan shift, four-state reset check, unit benches, the run to 65,535 hypotheses) and its sign-off run.
   * - ``make eco-count-max``
     - One RTL run that drives the hypothesis count to 65,535. It stays out of CI and of the gate-level simulation.
   * - ``make eco-scan-enable-timing``
     - The arrival of a ``scan_en`` change on the ECO's layout, after ``make eco-clock-trees``. No sign-off check.
   * - ``make doc/eco1_cells.png``
     - The routed layout with the ECO's cells marked (``picture.py``).

``make signoff`` runs release 1.1's sign-off and then ``make eco-signoff``. runs/eco-1.rst records the ECO.
