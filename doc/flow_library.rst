===========================
Saltmarsh-VLSU flow library
===========================

The block is built by a small Tcl library in ``flow/lib``, which make runs stage by stage on Yosys, OpenROAD and
KLayout. Each stage is one script of the library. It reads the technology set-up and the block's settings, opens the
database that the stage before it saved, and saves its own. Everything that belongs to one block sits in a folder of
its own, ``flow/vlsu`` for this one. The library calls into that folder at fixed points (floorplan, power grid, clock
tree, port clock and ECO) and takes its numbers from the folder's ``setup.tcl``. A stage is redone when the content of
one of its inputs changes, because make compares a hash of every input file and setting with the last one
(``scripts/flow_stamp.sh``).


Starting a block
================

You start a block by copying ``flow/vlsu`` to ``flow/NAME`` and rewriting each file for your block. Keep the file
names, because the library and the Makefile name them. Write the block's constraints by mode in ``constraints/``, list
its RTL and top in ``design.json``, and give it a sign-off configuration in ``signoff/``.

The Makefile selects the block through the environment that it exports to every stage.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Variable
     - Value for vlsu
     - Use
   * - ``FLOW_TECH``
     - ``build/tech/tech.tcl``
     - technology set-up generated from the kit
   * - ``FLOW_LIB``
     - ``flow/lib``
     - the library
   * - ``FLOW_BLOCK``
     - ``flow/vlsu``
     - the block's folder
   * - ``FLOW_OUT``
     - ``build/vlsu`` (``OUT``)
     - stage databases, logs, reports and views
   * - ``FLOW_SDC``
     - ``constraints/vlsu_func.sdc``
     - functional constraints, read by every stage
   * - ``FLOW_RTL``
     - the ``files`` of ``design.json``
     - RTL read by synthesis
   * - ``QUEUE_DEPTH``
     - 16
     - passed to the RTL as a parameter by synthesis

These other places still name vlsu or its parameter and must be pointed at your block:

* in the Makefile, ``SHIFT_SDC``, ``EMPTY_CELLS`` (macros that have no layout and stay empty cells in the GDS), the
  top cell of the ``gds`` rule and the file names of the views
* in ``scripts/checks.mk``, the default databases under ``build/vlsu`` and the ``FLOW_BLOCK`` that ``own-rc-fit``
  sets for itself
* in ``scripts/check_open.tcl``, which every own check reads, the name of the constraint file
* in ``scripts/flow_tech.tcl``, the macro ``fakeregfile_64x64``, the only one that the set-up names

Your constraints must answer three switches of the library. ``::clock_tree_built`` is set from the clock tree stage on
and asks for propagated clocks. ``::flow_scan_free`` is set while placement repairs the design and leaves ``scan_en``
without case analysis, so that its net is buffered. ``::flow_views`` is set when the timing models are written and
asks for no driving cell. The constraints must also source the sign-off command's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, because the library's clock report calls its ``::clock_arrival::measure``. A query in the
constraints that matches nothing stops the stage.

The library assumes the kit's supply nets ``VDD`` and ``VSS`` and at least one macro. The views stage takes the
block's placement blockage, if it has one, for a keep-out that the abstract leaves open below M5, and stops on a block
with more than one. The scan ports and the RTL parameters are named in ``setup.tcl``. Every macro must be placed R0 or
MY, and the floorplan stage sizes the rows that the macros cut from the height of the last macro it finds.


The block's files
=================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - File
     - Read by
     - Must provide
   * - ``setup.tcl``
     - every stage, after the set-up
     - the ``block(...)`` settings below. It sources ``margins.tcl`` and sets ``tech(layer_rc)`` to the block's
       ``layer_rc.tcl``
   * - ``margins.tcl``
     - ``setup.tcl``
     - ``block(place_setup_margin)``, ``block(clock_setup_margin)`` and ``block(global_route_setup_margin)`` in ps,
       generated (section Layer RC and stage margins)
   * - ``layer_rc.tcl``
     - stages that estimate wires, own checks
     - ``set_layer_rc`` for M1 to M9 and the vias, ``set_wire_rc`` for signal and clock, generated
   * - ``floorplan.tcl``
     - floorplan, after the rows and tie cells
     - macros placed and fixed, keep-outs as blockages with the rows cut (``flow_cut_rows``) and their routing
       obstructions grown off the track grid's traps (``flow_obstruction_box``), and a pin for every port. ``flow/lib/pins.tcl`` gives ``flow_ports`` and ``flow_place_pins`` for placement by query
   * - ``pdn.tcl``
     - floorplan, after the taps
     - global connections to ``VDD`` and ``VSS`` and the grid, ending in ``pdngen``
   * - ``clock.tcl``
     - clock tree stage
     - the tree with propagated clocks, and ``block(clock_hold_margin)`` and ``block(clock_hold_buffers)`` (percent
       of the instances) for the hold repair that follows
   * - ``port_clock.tcl``
     - clock tree stage
     - ``proc delay_early_port_registers {stage}``, which returns how many clock nets it delayed. The stage legalizes
       when that is more than 0
   * - ``eco.tcl``
     - ECO stage, on the extracted routed design
     - the repair. An ECO that routes again must write ``eco.odb`` right after ``detailed_route``, before extraction
       drops the router's patches, and set ``::eco_written``. Otherwise the library copies ``route.odb``
   * - ``hold_mend.tcl`` (optional)
     - final stage, before fill
     - a repair on the ECO's extraction (``eco.spef``, read, not extracted again, so that the router's patches stay)
       that adds the nets of the cells it changes to ``mend_nets``, which the stage routes again incrementally

.. list-table:: Settings that the library reads
   :header-rows: 1
   :widths: 34 20 46

   * - Setting
     - Stage
     - Meaning
   * - ``block(top)``
     - synthesis, floorplan, views
     - top module, and the name of the views
   * - ``block(parameters)``
     - synthesis
     - RTL parameters, each taken from the environment variable of that name (``QUEUE_DEPTH``)
   * - ``block(synth_flavours)``, ``block(synth_delay)``
     - synthesis
     - Vt flavours to map to (``L``, ``SL``, ``R``) and the delay target in ps
   * - ``block(utilization)``, ``block(aspect)``, ``block(core_margin)``
     - floorplan
     - starting utilization, width over height, core inset in um
   * - ``block(tap_distance)``, ``block(macro_halo)``, ``block(keepout_size)``
     - floorplan
     - in um. The keep-out size enters the tap estimate, so a block without one sets 0
   * - ``block(chains)``, ``block(chain_max)``, ``block(scan_clock_chains)``
     - global placement
     - chain count, longest chain, and chains for each clock port (``{clk 15 apb_clk 1}``)
   * - ``block(scan_enable)``, ``block(scan_in)``, ``block(scan_out)``
     - floorplan to placement
     - scan enable port, and the bus names of the chains' inputs and outputs
   * - ``block(place_density)``
     - global placement
     - target density
   * - ``block(max_fanout)``, ``block(place_setup_margin)``
     - placement
     - fanout limit of the repair, setup margin in ps
   * - ``block(clock_setup_margin)``, ``block(clock_hold_margin)``, ``block(clock_hold_buffers)``
     - clock tree
     - margins of the repairs after the tree
   * - ``block(global_route_setup_margin)``, ``block(global_route_hold_margin)``
     - global route
     - setup and hold margins in ps
   * - ``block(drive_plan_slack)``, ``block(drive_plan_wire)``
     - placement, clock tree, ECO
     - drive plan (``flow/lib/drive_plan.tcl``): paths within this slack in ps, plus the stage's setup margin, have
       every driver of drive D (x1, x2 ...) on at most D times this wire capacitance in fF; weaker drivers are sized
       up in their own function and Vt
   * - ``block(eco_drive_paths)``, ``block(eco_drive_cushion)``
     - ECO (set in the block's ``eco.tcl``)
     - the ECO's drive plan reaches at least the slack of this many worst setup endpoints at SS plus the cushion in
       ps, and a driver already at its function's strongest drive gets a buffer after it
       (``flow/lib/eco_drive.tcl``)
   * - ``block(final_hold_margin)``
     - ECO report
     - hold margin in ps that the final layout keeps at the fast corner; the ECO reports the worst hold by endpoint
       class against it (``flow_report_hold_classes`` in ``flow/lib/timing.tcl``)
   * - ``block(core_clock)``, ``block(clock_ports)``
     - clock reports
     - clock whose insertion delay is reported, and ports whose clock nets are walked for slew

The vlsu files set more, such as ``block(macro)``, ``block(channel_min)``, ``block(keepout_x)``,
``block(keepout_y)`` and ``block(slvt_max)``. Only the block's own scripts and the own checks read these.


Stages
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Target
     - Database
     - Work
   * - ``tech``
     - ``build/tech/tech.tcl``
     - technology set-up from the kit (section Technology set-up)
   * - ``synth``
     - ``synth.v``, ``synth.stat``
     - RTL read flat, flops mapped to ``DFFHQNx1``, logic mapped at SS for ``block(synth_delay)``, tie cells and
       buffers
   * - ``floorplan``
     - ``floorplan.odb``
     - core sized from the netlist with flops at scan area and taps, rows and tracks, the block's floorplan, taps,
       the block's grid, flops swapped for ``SDFHx1``
   * - ``global_place``
     - ``global_place.odb``, ``scan_chains.txt``
     - timing- and routability-driven global placement, chains stitched by clock branch and location, legalized
   * - ``place``
     - ``place.odb``
     - port buffers, design repair, drive plan, setup repair at SS
   * - ``cts``
     - ``cts.odb``
     - the block's tree and port clock, drive plan, setup repair at SS, hold repair at FF that keeps the setup margin
   * - ``global_route``
     - ``global_route.odb``
     - global route, repair on its estimate, changed nets routed again
   * - ``route``
     - ``route.odb``
     - detailed route, with the router's violations and antennas reported
   * - ``eco``
     - ``eco.odb``
     - extraction of the routed wires, then the block's ECO
   * - ``final``
     - ``final.odb``, ``final.def``, ``final.v``
     - the block's hold mend, the nets of the router's last violations and of the mend routed again, filler cells,
       placement and supply checks. A route that stops on a pin without an access point (DRT-1231) adds that pin's
       net and the stage runs again, up to six times
   * - ``gds``
     - ``final.gds``
     - stream from the DEF with the kit's cell layouts
   * - ``views``
     - ``views/``
     - hand-off views (*Saltmarsh-VLSU integration notes*)
   * - ``signoff``
     - ``build/signoff``
     - release 1.2, ECO 1 and ECO 2 built, ECO 2's views, the sign-off command on the delivered layout (ECO 2's), then
       ``make own-checks-eco2``
   * - ``signoff-all``
     - ``build/signoff``
     - every layout of the chain built to its views, the sign-off command on the three configurations side by side,
       then the own checks of each

Every database is written to ``FLOW_OUT`` with the stage's log beside it, and the stage prints its ``flow:`` lines at
the end. CI builds only to ``global_place``, so a guard that fails there (an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply) stops the landing.


Technology set-up
=================

The set-up is generated at build time from the kit where it lies (``$FLOW_HOME/platforms/asap7``) by
``scripts/flow_tech.tcl``, which ``make tech`` runs into ``build/tech``. It is made again when the script or the kit
files that it reads change. It unpacks the Liberty of every Vt flavour at SS, TT and FF into ``build/tech/lib`` and
writes ``tech.tcl`` with the paths of the LEFs and Liberty files and the cells that the library uses (site, tap, ties,
buffer, flop and scan flop). It takes the platform's dont-use cells and routing layers and may only narrow them. It
adds the flops without a scan twin and the latches to the dont-use list, and it stops when the kit's routing layers
are other than the specification's M2 to M7. ``build/tech/layer_rc.tcl`` holds the platform's wire figures, with M8
and M9 read from the extraction rules. A block starts from these figures and replaces them with its own fit.


Layer RC and stage margins
==========================

Every stage before detailed routing times the design on estimated wires, so two sets of figures in the block's
folder must be measured on the block itself: the layer RC in ``layer_rc.tcl`` and the setup margins of the repairs in
``margins.tcl``. Both come from one run of your block that reached the final database, and both are measured again on
the next run.

#. Build the block to the final database once, with ``build/tech/layer_rc.tcl`` copied to ``flow/NAME/layer_rc.tcl``
   and margins of your choice.
#. Fit the layer RC first, because the margins are losses of the estimate and the estimate changes with the RC:
   ``make own-rc-fit CHECK_FINAL_DB=build/NAME/final.odb RC_RUN=NAME RC_OUT=flow/NAME/layer_rc.tcl``. It extracts the
   final database into ``build/checks`` unless ``CHECK_SPEF`` names the SPEF that sign-off wrote. It then routes the
   database globally again (``scripts/rc_fit_lengths.tcl``), reads each net's length per layer there and in the
   detailed route, and fits both against the extraction (``scripts/check_rc_fit.py``). A layer with less than 1% of
   the routed length keeps the platform's figures, and the fit stops on fewer than 1,000 nets or a figure that is not
   positive.
#. Then compute the margins from the same run's stage databases. The script times each of them again with the layer
   RC that is now in your folder::

      scripts/check_stage_margins.py build/NAME/final.odb place=build/NAME/place.odb \
        cts=build/NAME/cts.odb global_route=build/NAME/global_route.odb --near 50 --run NAME

   It writes ``build/checks/stage_margins/stage_margins.tcl`` with the run's name in its header, and that file
   replaces ``flow/NAME/margins.tcl``.
#. Build the block again. The own checks of that run measure the correlation (the 200 worst setup paths within 5% of
   extraction) and the stage-margin target (no endpoint that meets ``block(clock_setup_margin)`` after the tree fails
   after extraction) on that run, and print its losses. Change the margins again only when the losses differ from the
   last run's by more than the spread between runs.

The statistic and the fit are defined in *Saltmarsh-VLSU specification*, section Estimates and stage margins. For
vlsu the fit comes from run full1, made on its extraction. The margins of runs full1 to full5 (110, 80 and 45 ps)
came from full1's slack tables, and run full2 measured losses near critical of 89, 48 and 33 ps with them (the run
record Layer RC, stage margins, hold buffers and a second clean sign-off run). Run full5 ended at +69.3 ps, with no
endpoint under 50 ps, so the near-critical window now counts from the least slack. Its 95 endpoints within 50 ps of
+69.3 ps lost 138.3, 54.5 and 36.4 ps, and the margins since run full6 are 140, 55 and 40 ps. Placement loses the
most at clock gate enables, which it times with ideal clocks.


Functional ECO
==============

A late change of function is made on the released routed database, so that every other cell, wire and clock branch
stays where sign-off passed it. No tool computes the patch, so the library finds it from two syntheses of the same
script: the start's and that of the patched RTL. ECO 1 (*Saltmarsh-VLSU specification*, section ECO 1, release 1.3)
starts from release 1.2, and ECO 2 (section ECO 2, release 1.4) from ECO 1, with ECO 1's patches applied before its
own. The macro ``ECO_RULES`` of the Makefile gives each ECO the same targets, which run in this order (shown for
ECO 1, with ``eco2-`` and ``build/vlsu_eco2`` for ECO 2).

.. list-table::
   :header-rows: 1
   :widths: 15 28 57

   * - Target
     - Output in ``build/vlsu_eco1``
     - Work
   * - ``eco1-src`` (also ``eco-src``)
     - ``src/``, ``src/design.json``
     - ``rtl/`` and ``tb/`` copied and the ECO's patches of ``eco/`` applied in order, the design description pointed
       at the copy
   * - ``eco1-synth``
     - ``synth.v``
     - the patched RTL through ``flow/lib/synth.tcl`` with the release's settings
   * - ``eco1-patch``
     - ``patch.tcl``
     - registers and cones that differ (``flow/lib/eco_cones.py``)
   * - ``eco1-route``
     - ``route.odb``, ``route.spef``, ``scan_chains.txt``
     - the patch copied into the start's ``final.odb``, clocks, scan, placement in the fill, hold on the new cells,
       the changed nets routed (``flow/lib/functional_eco.tcl``)
   * - ``eco1-final``
     - ``final.odb``, ``final.def``, ``final.v``
     - the new cells timed on the extracted routes, fill, placement and supply checks
       (``flow/lib/functional_eco_final.tcl``)
   * - ``eco1``
     - ``final.gds``
     - stream, as for the release
   * - ``eco1-views``
     - ``views/``
     - hand-off views and their checks, by the same rules as the release's

``eco_cones.py`` compares the two netlists by value rather than by structure, because ABC maps unchanged logic
differently in places (148 registers of the release read another copy of a duplicated select register after the
patch, with the same value). It simulates both over 65,536 random patterns drawn at several biases, with ports and
sequential cells as named inputs, and merges registers that have the same cell, clock and next state into one input.
A register, clock gate or macro input whose value differs is changed, and a register that only the new netlist holds
is added. The new cone of each is copied gate by gate down to the first net whose values an old gate still present in
the layout also gives, where both values occur often enough to tell functions apart, and the synthesis' buffers are
left out. A match by simulation is not a proof, so the sign-off equivalence check, with ``files.synth`` set to the new
synthesis, proves the patched layout against the new RTL.

The old netlist must carry the instance names of the start's layout. For ECO 1 that is the release's synthesis, whose
gates the layout keeps by name and function. After an ECO the next synthesis of the earlier patch names its gates
afresh, so ECO 2 compares against ECO 1's final netlist itself. Its scan flops then stand for the plain flops of the
synthesis (scan input and enable left out, cell size and threshold voltage ignored), clocks are compared by value
through the tree's buffers, and the scan outputs, which only the layout's chains drive, are left out. A register that
synthesis names after another flop kind (``record_drop$_DFFE_PP_`` becoming ``record_drop$_SDFFCE_PP0P_`` when its
next state changes) keeps its old name when the stem, cell and clock match one to one.

A changed load enable shows at the input of every register it loads, and a copy of each input cone would add a gate
per register. Before copying, the script therefore looks in each changed input's old cone, six gates deep, for a net
that reaches two or more changed inputs, and tries to force it to a net of the new cone, or its inverse. Where every
register input and output port that the forced net reaches then equals the new synthesis, the patch drives that net
anew: its loads move to the new source, and the old driver, left without load, is swept with the other dead gates.
Nets in the fanout of a net driven anew are not reused for the copies.

``functional_eco.tcl`` uses the procedures of ``flow/lib/eco_patch.tcl``. Added flops become scan flops. Each joins the
clock net and scan enable net of the register that the block names beside it in ``flow/NAME/ecoN.tcl``, after the script
has checked that both are clocked from the same port or clock gate in their syntheses, and follows that register in its
scan chain, taking the link that fed its successor. Gates that drive nothing after the change are removed. New cells are
placed in the fill nearest to the mean of the cells on their data nets, with ``eco(pad_sites)`` of fill left on each
side so that no neighbour's pin loses its access points, and no start cell moves. Hold on the new cells is estimated
after placement and repaired, if it misses ``eco(hold_margin)``, with every other cell and net dont-touch. The nets
whose pins changed are then routed again from an incremental global route, with the same retry on DRT-1231 as the
release's final stage. The database is written before extraction, which drops the router's patches.
``functional_eco_final.tcl`` fails when a new cell's input misses setup or the final 6 ps hold margin on the extracted
routes, and otherwise fills the gaps and writes the final database.

For another change, write ``flow/NAME/ecoN.tcl`` with the prefix of the new cells' names, the register beside each added
flop, the padding and the hold margins, put the patches in ``eco/``, call ``ECO_RULES`` with the ECO's name, folder,
start folder, patch list and that file, and give the change a sign-off configuration with a ``[frozen]`` table whose
start is the start's ``final.odb`` and goals for ``cells_added``, ``cells_moved`` and ``nets_rerouted``. The script
handles added registers, changed register, clock gate and macro inputs, and ties. It stops on a removed register, a
changed cell type or an output port whose value changes, since a patch of those needs a port or structure change that a
metal and placement ECO does not cover.
