First placement of the scan netlist
===================================

These runs take the synthesized netlist at eight kernel sets (50,712 cells,
9,915 registers, 0.881 mm2 of standard cells) through the floorplan, scan
swap, power grid, PCLK trunk, global placement with the four group stripes,
chain stitching and detailed placement. Timing is at the slow corner with 5%
derates, the functional constraints and ideal clocks. Every run used eight
threads, and a rerun gave the same databases.

Outline
-------

The first run sized the core for 1.0 mm2 of cells, the plan's estimate. The
placed scan netlist measured 1.071 mm2 (synthesis 0.881, scan swap 0.144,
placement repair 0.046), which put utilization at 52.9%. We fixed the core
height from the measured area, 395 rows instead of 387, and utilization came
to 51.9%.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Die (um)
     - Utilization
   * - plan estimate, 1.0 mm2 of cells
     - 4807.20 x 1462.86
     - 5527.20 x 2188.62
     - 52.9%
   * - measured, 1.071 mm2 of cells
     - 4807.20 x 1493.10
     - 5527.20 x 2218.86
     - 51.9%

Pin registers
-------------

After the outline change the worst SRAM read path still ran to LB3's upper
read bits, and the same pins broke the macro's output load limit::

    u_core.u_lb3.rdata[56]$_DFF_P_/D     9.35    8.06    1.28 (MET)
    u_core.u_lb3.u_macro/A_DOUT[63]      0.06    0.09   -0.02 (VIOLATED)

Global placement had pulled these read registers toward their loads in the
channel. The plan wants every read and write register at its pins, so we now
pack the pin registers of each macro into the free rows in front of its pin
edge before global placement, nearest the mean of their pins, and hold them
there while the rest is placed. The read arrival fell from 8.06 ns to 7.72 ns,
and the load violations went away.

Trunk
-----

The trunk is built across the whole band, eleven buffers 478 um apart. Once
the stripes were known, the east group's mux sat at the ninth buffer, and the
two buffers east of it clocked nothing. They are now removed after global
placement, which leaves nine buffers from the west edge to 4.1 mm.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst PCLK register path (ns)
     - Hold (ns)
     - Route overflow
     - Cell area (mm2)
   * - plan outline
     - -0.253
     - -1.470
     - 0.93
     - -0.711
     - 2
     - 1.071
   * - measured outline
     - -0.253
     - -1.460
     - not read
     - -0.711
     - 0
     - 1.072
   * - trunk trimmed
     - -0.242
     - -1.431
     - 0.90
     - -0.714
     - 0
     - 1.072
   * - pin registers at the pins
     - -0.260
     - -1.467
     - 0.85
     - -0.718
     - 0
     - 1.075

The six failing endpoints are the video outputs, each 0.24 to 0.26 ns short::

    vout_tag (output)                       4.70    4.94   -0.24 (VIOLATED)

The path is the output register (0.35 ns), two inverters and the 16 mA pad
into the 10 pF board load, which alone takes 4.48 ns. With ideal clocks the
forwarded clock at the ``vout_clk`` port has no latency, so its own pad delay,
the same 4.48 ns, is missing from the reference. Once the tree is built the
output delay counts from that port, and the architecture's estimate of 3.8 ns
to spare should hold. This is to be confirmed after clock tree synthesis.

The worst register path, +0.85 ns, runs from the video input's row counter
to the classifier's tile read index. It has about 38 gate levels, and the
wire across the band from the video input to the classifier costs about
1.3 ns of it. The worst SRAM read path now has +1.62 ns.

Hold misses only at the SRAM data inputs, whose Liberty hold is 1.0 ns at
the slow corner. The write registers now sit at the pins, where the delay
cells for hold will go once the tree exists.

Six kernel sets
---------------

The synthesis rule now builds the RTL's default of six kernel sets (49,167
cells, 9,411 registers), and the stages were run again on that netlist with
the same outline. The placed cell area fell to 1.030 mm2 and utilization to
51.3%. The stripes hold 2,354, 2,354, 2,267 and 2,352 flops, and the chains
1,177 or 1,178.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Route overflow
     - Cell area (mm2)
   * - six kernel sets
     - -0.256
     - -1.445
     - -0.715
     - 1
     - 1.030

The six failing endpoints are again the video outputs against the ideal
forwarded clock, and the worst register path has +0.91 ns. The trial global
route ended with one overflowing gcell edge.

Unchecked
---------

No clock tree, routing or DRC has run, so the DRC count is not known. The
global route above is a trial for congestion only. The output pads' pad pins
exceed their Liberty slew and load limits under the 10 pF board load, as
expected, and are left to the macro pin entries of the sign-off
configuration. 

Netlist after the row packer fix
--------------------------------

The row packer of the video input was rewritten without a variable
part-select on the left, which Yosys's front end had read as a write of byte 0
only, and the reset synchronizer's test bypass became a kept mux cell. The
netlist from ``make synth`` (49,252 cells, 9,411 registers) was placed again
through the same stages at eight threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, slow corner, ideal clocks
     - -0.283 ns, the six ``vout_*`` outputs only
   * - worst register-to-register slack
     - +0.97 ns (``u_edge`` gain product into ``scaled[13]``)
   * - hold before the tree
     - -0.712 ns at the SRAM data inputs only
   * - global route overflow
     - 1 edge on Metal2 with free tracks
   * - cell area, utilization
     - 1.030 mm2, 51.3%

The placed, stitched netlist was proved equal to the RTL with ``scan_en`` held
at 0 (83 s), and the floorplan check passed all ten items. The register path
now reads::

    u_core.u_edge.scaled[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.33    8.36    0.97 (MET)

The ``vout_*`` misses are those of the ideal forwarded clock explained above.
