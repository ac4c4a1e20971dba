Hand-off views
==============

Chip integration and test receive Shannon-DDS as the sealed GDS that sign-off
judged, together with a set of views written from the same final database
(``6_final.odb``). ``make views`` writes them to ``build/views`` (the make
variable ``VIEWS_DIR``), each in a tool run of its own and one corner at a
time. ``make check-views`` reads every view back in a fresh run and ends its
log on ``VIEWS PASS`` or ``VIEWS FAIL``. Netlists, GDS and SPEF are built,
never committed. Every figure below is from revision A's release run R16.
Revision C's views were written and read back in run R21, where the project
checks' ``check-views`` and a later ``make views check-views`` in the same
clone both ended on ``VIEWS PASS``.

Views
-----

=============================  ===============================================  =======================
File                           Content                                          Corner and mode
=============================  ===============================================  =======================
``shannon_dds.gds``            filled and sealed layout, a copy of the GDS      none
                               that sign-off judged
``shannon_dds.v``              functional netlist, 70,322 instances             none
``shannon_dds_lvs.v``          netlist with supply pins and every cell,         none
                               209,906 instances
``shannon_dds.lef``            abstract of the die: outline, pins on the        none
                               bond pads, obstructions
``shannon_dds_<corner>.lib``   timing model of the chip                         each corner, functional
``shannon_dds_<corner>.spef``  parasitics as sign-off extracted them            each corner
``shannon_dds_<mode>.sdc``     constraints as sign-off reads them               each mode
``shannon_dds_scan.txt``       scan chains for the tester                       shift
``shannon_dds_pads.csv``       pad list                                         none
``MANIFEST``                   size and sha256 of every view, the commit and    none
                               the database they were written from
=============================  ===============================================  =======================

The corners are sign-off's: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Each reads the kit's standard cells, the SRAM views and
the pad library of that corner, as in ``flow/config.mk``. The modes are
``func``, ``bist``, ``shift`` and ``capture``.

How they are made
-----------------

- The functional netlist is ``write_verilog`` with the physical-only masters
  removed. The installed OpenROAD writes every instance by default, so the masters are
  picked by their LEF class: ``CORE_SPACER`` (fill and decap),
  ``CORE_ANTENNACELL``, ``CORE_WELLTAP``, ``ENDCAP``, ``PAD_SPACER`` (pad
  fillers and corners) and ``COVER`` (bond pads). The supply pads stay.
- The LVS netlist is ``write_verilog -include_pwr_gnd`` with nothing removed.
  It holds the fill, decap, spare and antenna cells that LVS reads.
- The abstract is ``write_abstract_lef`` with its defaults. The supply pads'
  bond pads carry no port pin in the database, so the script adds one to the
  supply's port for each of them before writing, and does not save the
  database. The supply pins also carry the core ring and straps, which the
  writer takes from the special wiring.
- Each SDC is the mode's constraint file read into the final database in
  sign-off's view (``scan_en`` held in the functional mode, the tree built),
  with every clock propagated, and written back by ``write_sdc``. The BIST
  view equals the functional one, because ``bist.sdc`` reads ``func.sdc``.
- The SPEF files are copies of sign-off's extraction
  (``$(SIGNOFF_OUT)/parasitics``), since those are what sign-off timed.
- The scan description is written from the database. Each chain is walked
  from its scan-in pad through the SCD pins and the lockup latches, and the
  walk must reproduce the order in the scan stage's chain report and end on
  the flop that drives the scan-out pad. Shift mode and the held pins are read
  from ``constraints/shift.sdc``.
- The pad list is ``flow/views/pad_list.tcl``. Positions count clockwise
  round the ring: the north edge from the west, the east edge from the north,
  the south edge from the east and the west edge from the south. ``x_um`` and
  ``y_um`` give the bond-pad centre, and ``drive_ma`` is empty for inputs and
  supplies.

Scan chains
-----------

The tester shifts on ``clk`` at 40 ns with ``test_mode``, ``scan_en``,
``spi_csn`` and ``rst_n`` held at 1. Every chain enters on an ADC bit and
leaves on the DAC bit of the same number, and none inverts.

=====  ===============  ===============  =====  ==============
Chain  Scan in          Scan out         Flops  Lockup latches
=====  ===============  ===============  =====  ==============
0      ``adc_data[0]``  ``dac_data[0]``  791    1
1      ``adc_data[1]``  ``dac_data[1]``  790    2
2      ``adc_data[2]``  ``dac_data[2]``  790    1
3      ``adc_data[3]``  ``dac_data[3]``  790    1
=====  ===============  ===============  =====  ==============

In the file, flop 1 is the first after the scan-in pin. A lockup latch has no
position, because it is transparent while its launching clock is low and
holds no bit of its own.

Timing model
------------

Each model is written by ``write_timing_model`` in a session with only its
own corner loaded. With several corners in one session the model takes the
slow corner's clock-to-output delays, which would hide hold misses at the
fast corner. The session reads the routed database, sign-off's SPEF of that
corner and ``constraints/func.sdc`` without its ``set_driving_cell`` line.
The writer would otherwise count the clock port's driving cell into every
arc.

Note the following about the model:

- The writer sets port delays, board loads and derates aside, so the arcs
  carry no OCV derate. Integration applies its own.
- Setup and hold at the inputs are scalars for an ideal input edge. The
  clock-to-output arcs are tables over the output pad's load axis.
- Only the latest clock-to-output delay is written, so a hold check at an
  output timed on the model uses the latest arrival. The earliest arrival at
  a DAC or SPI pin is up to 51 ps (slow), 35 ps (typical) and 22 ps (fast)
  earlier.
- The forwarded clock's arc is its latest arrival as well, while flat
  timing captures a DAC setup check on the earliest. The model's DAC setup
  slack is therefore larger by 11.9 ps (slow), 8.4 ps (typical) and 6.1 ps
  (fast).
- The writer relates the forwarded clock's arcs to ``dac_clk`` itself, and a
  timer drops such arcs (STA-1212). ``flow/views/fix_model.py`` rewrites them
  as one combinational arc from ``clk``, with the rise from the rising-edge
  arc and the fall from the falling-edge arc. A generated clock on
  ``dac_clk`` then gets its latency through that arc.

Port figures at 5 pF, without derates or uncertainty (run R16):

==========================================  ========  ========  ========
Figure (ns)                                 Slow      Typical   Fast
==========================================  ========  ========  ========
``clk`` to ``dac_clk``, rise                6.657     4.083     2.816
``clk`` to ``dac_data``, latest             9.359     5.776     3.911
``dac_data`` after ``dac_clk``, latest      2.702     1.693     1.095
``dac_data`` after ``dac_clk``, earliest    2.160     1.205     0.754
``adc_data`` setup to ``adc_clk``           5.675     3.373     2.150
``adc_data`` hold to ``adc_clk``            -3.598    -2.268    -1.483
``spi_mosi``, ``spi_csn`` setup             6.198     3.668     2.305
``spi_mosi``, ``spi_csn`` hold              -1.362    -0.914    -0.582
``spi_sck`` to ``spi_miso``, latest         6.562     3.996     2.697
==========================================  ========  ========  ========

Check
-----

``make check-views`` reads the views back as follows. It builds the views
first when they are missing or older than the final database.

- Both netlists are linked against the kit, SRAM and pad views. A cell
  that no view holds fails the link. The instance counts must equal the
  database's, and in the LVS netlist every supply pin of every instance must
  be connected. The kit's Liberty cells have no supply pins, so the timer
  ignores those connections and they are read from the text.
- Each SPEF is read onto the LVS netlist, because the extraction includes
  the antenna diodes that the functional netlist leaves out. Every driver
  must be annotated except outputs that drive nothing (1,407 spare and
  dummy-load outputs), the four supplies and the 51 bond-pad nets, where the
  bond pad lies on the pad's own pin.
- Each SDC is read onto the functional netlist, and a constraint that
  matches nothing fails the check (STA-0360 to STA-0369, STA-0471).
- The abstract's outline must equal the die. Every signal pin must carry
  exactly its port's shapes, and every supply pin every bond pad of its
  supply. Every routing layer must hold an obstruction.
- The GDS must have the single top cell ``shannon_dds``, and its outline must
  equal the die area of the final DEF.
- Each model is read by the timer, parsed, and compared with flat timing of
  the LVS netlist with the same corner's SPEF, as described below.
- The manifest must list every view with its present size and sha256, and
  the database's sha256 must match the final database.
- The scan description must name flops and latches of the functional
  netlist, and the pad list must parse and match ``PADS_PER_EDGE``.

``make check-views-bad`` links the views into ``build/views_bad``, renames
one ``sg13g2_nand2_1`` in the functional netlist to a cell the kit lacks,
shifts the slow model's rising clock-to-output table of ``dac_data[5]`` by
three tolerances, and writes the manifest anew. It passes only when the check
says ``VIEWS FAIL`` and names both views.

Model tolerance
~~~~~~~~~~~~~~~

The comparison is made under the model's conditions: the functional
SDC without its driving cell, derates removed, clock uncertainty zero, input
delays zero and the SDC's 5 pF on every output. It covers the arcs at the
ports: ``dac_data`` from ``clk`` and the forwarded clock's rise, setup and
hold of ``adc_data`` against ``adc_clk``, and of ``spi_mosi`` and
``spi_csn`` against ``spi_sck``, and ``spi_miso`` from ``spi_sck``. That is
113 arcs per corner.

The tolerance is 0.1 ps, derived as follows:

- The writer builds a clock-to-output table from the flat arrival at the
  port and the output pad's own Liberty delay at each load of the pad's
  axis. Between two loads the timer interpolates the model linearly. Flat
  analysis interpolates the pad table bilinearly in input slew and load,
  which at the pad's fixed input slew is linear in load between the same
  breakpoints, so both give the same delay at any load. Sign-off's
  extraction has no wire on the bond-pad nets, so no wire delay lies beyond
  the pad.
- Setup and hold are taken for an ideal input edge in both, so they agree
  exactly.
- The writer prints 5 decimals in ns, so each table value and every
  interpolation between two of them is within 0.005 ps.
- The timer adds delays in single precision. An arrival near 25 ns carries
  1.5 fs of rounding per addition. The longest port path (``clk`` through
  its pad, 17 tree buffers, the DAC register and its pad) has 20 stages,
  each a cell and a wire delay, so 40 additions give 0.06 ps.

The sum is 0.065 ps, and we round it up to 0.1 ps. Run R16 agrees within
0.005 ps at every corner, the rounding of the printed values alone.

Not checked
-----------

- The driving cell is outside the comparison. With the SDC's
  ``sg13g2_buf_4`` on every input, the flat port figures move by up to
  303 ps (slow), 183 ps (typical) and 116 ps (fast). A timer using the model
  adds the integrator's own driver at the model's pin capacitance (0.244 pF).
- The forwarded clock's fall, arcs of ``rst_n`` and ``trig`` and arcs to
  clocks other than a port's own are written but not compared. There is no
  model of the test modes or BIST. No design has been timed on the models
  in a wrapper by the check.
- The GDS content is judged by sign-off, and the check compares only its top
  cell and outline. The abstract's obstructions are checked per layer, not
  shape by shape.
- An SDC is checked for objects that match, not against its source file.
- The scan order is checked against the chain report and the netlist, not
  simulated. The scan shift simulation on the final netlist covers that.

Run time
--------

In the release run R16, ``make views check-views`` took 3 min 17 s after
``make signoff``, at two threads, while a corner report shared the machine.

Earlier revisions
-----------------

Revision B's views were written by its release commit from its own final
database, into ``build/revb/views`` (release 1.1, run record R19). Main
writes revision C's views into ``build/views``.
