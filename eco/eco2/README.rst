ECO 2
=====

ECO 2 makes version 3 of the block in metal and vias alone, on the routed layout of release 1.3 (the spare layout):
beat 8 of each result carries the ``refined`` flag in bit 14, and ID_STATUS reads version 3 (Interface, section Result
stream). Its patches apply on ECO 1's patched copy, so the chain is the frozen design, ECO 1's patches, then ECO 2's.
The layout change uses seven spare cells, cuts their tie pins and rewires four start cells' pins; no cell is added,
removed, resized or moved. The change plan is in the integration notes, section Metal-only ECO 2, and the run record
is runs/eco-2.rst.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - What it is
   * - rtl.patch
     - The control writes ``best_refined`` behind the best model's clock gate with the same priority as the model (the
       frame's start clears it, a refit that becomes the best sets it, a minimal hypothesis that becomes the best
       clears it) and hands it to the result unit with the result. The result unit holds it behind the result
       buffer's gate and sends it in beat 8, bit 14. The register port's identifier reads version 3.
   * - model.patch, bench.patch
     - The reference model and cases, and the bench, unit benches and four-state check for version 3.
   * - changes.tsv
     - The change plan, pin by pin: each row names a pin, its net in release 1.3 and its net after the change.
   * - layout.tcl
     - The stage on release 1.3's database: checks every start connection against the plan, rewires the pins, removes
       the changed nets' wires, writes patched.def, and estimates the changed paths before and after with placement
       parasitics.
   * - route.tcl
     - The scratch session: every other net becomes a special net whose wires and vias are special wiring, and the
       changed nets alone are routed globally and in detail.
   * - splice.py
     - Puts the changed nets' wiring from the scratch route into patched.def, and nothing else.
   * - assemble.tcl, finish.tcl
     - Read the spliced DEF back, check placement, supplies and routing of the whole layout, and write the database,
       DEF, netlist, chains and timing summary.
   * - held.py
     - Compares the final DEF with release 1.3's: every section equal, every net outside the plan with its wires
       exactly, every planned pin on its planned net.
   * - picture.py
     - doc/eco2_cells.png, the routed layout around the change with the used spares and the new wires marked.
   * - eco2.mk
     - The make targets, included by the Makefile.

Build
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make eco2-src``
     - ECO 1's copy with ECO 2's patches, in build/eco2/src.
   * - ``make eco2-synth``
     - The reference netlist, the copy's RTL through the release's synthesis script and settings; files.synth of
       signoff/zumaia_hge_eco2.toml.
   * - ``make eco2-layout``
     - The stage: layout.tcl, route.tcl, splice.py, assemble.tcl, finish.tcl and held.py, into build/eco2/layout.
   * - ``make eco2-gds``, ``make eco2-views``
     - The GDS and the views; the views under views/ are these, release 1.3's are under views/release-1.3.
   * - ``make eco2-checks``
     - The project's own checks of the layout (views, held nets, spares, mask list, floorplan, clock trees, SLVT
       share, scan shift, four-state reset check, unit benches).
   * - ``make eco2-signoff``
     - The checks and the sign-off run of signoff/zumaia_hge_eco2.toml.
