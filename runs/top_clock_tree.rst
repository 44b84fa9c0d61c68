Top clock tree: balanced to the slices, SRAMs on their own leaf buffers
=======================================================================

The top builds one tree for ``core_clk`` and one for ``reg_clk``, from the placed
database, with clock wires estimated as M5 and the restricted list in force. Each
slice's clock pin is a sink with the insertion delay of the slice's timing view
(``max_clock_tree_path``), so the tree drives the slice pins early by that much. The
six spine SRAMs are taken off the tree before it is built, because the tree builder
would put them on one macro tree with the slices and clock them early too. After the
tree the SDC is read again with the tree built, and setup and hold are repaired at the
slow and fast corners together.

Run 1: the placed slice's view
------------------------------

The first tree was built against the view of the placed slice, which had no tree of its
own. Its clock pin carried the whole slice's clock load and no insertion delay::

   pin("core_clk") { capacitance : 1329.8857; ...  max_clock_tree_path ... values("0.00000");

Driving four such pins took the core tree to 1,266 ps at the top's registers and 774 ps
at the slice pins, 507 ps of setup skew. Repair ended at -849 ps of setup (scan enable
into the register port's registers, timed from the mean register arrival) and -82.8 ps
of hold. We stopped there and built the tree only on views of a slice with its own
tree. The top's tree is therefore rebuilt whenever the slice's views change.

Run 2: the finished slice's view
--------------------------------

The routed slice's view gives 249 to 274 ps of insertion at SS and 141 to 146 ps at FF.
The tree now puts the slice pins at about 180 ps and the top's registers at 390 to
450 ps at SS::

   [INFO CTS-0901]  Latency 179.8 - 448.8 ps, skew 269.0 ps, largest slew at a register 37.2 ps, wire 6456 um
   [WARNING CTS-0928] By the timer the registers of core_clk lie 94.0 ps apart, over all ways and edges, derates included.

The 269 ps of the first line is the slice pins against the registers, which the
insertion delay covers. In this run each SRAM's clock pin was hung on the leaf net of
the register nearest to it. Sign-off's clock check then failed on the two FIFO halves,
whose 25 fF clock pins sat on one leaf with the FIFO's own registers::

   fail port_skew/func/SS/core_clk: 0.053898 ns (at most 0.0476), u_export_fifo.count[4]$_DFF_P_/CLK at 0.4508, mean 0.3969
   fail slew/func/TT: 105.35 ps (at most 60), u_export_fifo.count[4]$_DFF_P_/CLK; 45 of 3519 pins over

Run 3: a buffer of its own for each SRAM
----------------------------------------

Each SRAM now gets a clock buffer beside its clock pins, the size of the leaf buffer of
its nearest register and driven from that buffer's input net. The SRAM is then clocked
at the register leaves' level without loading them. The clock check passes::

   port_skew/func/SS/core_clk 0.0060994 ns (at most 0.0476), g_pipe[3].u_port.out_valid$_DFFE_PP_/CLK at 0.3991, mean 0.393
   slew/func/TT 39.051 ps (at most 60), u_csr.u_core_regs.scratch[11]$_DFF_P_/CLK; 0 of 3519 pins over

The worst setup path right after the tree is the export stream's output clock gate,
whose enable comes from ``exp_tready`` with the port's 475 ps budget. The tree reaches
that gate about 130 ps before the gate's registers, and the enable is timed against the
gate. Repair brings it to -34 ps at the clock stage, global-route repair to +7.6 ps and
extraction of the routed wires to positive slack. It stays the path to watch when the
slice's insertion delay grows.

Results
-------

Clock-stage figures are on placement estimates, sign-off figures on its own extraction.
Timing is the worst of SS and FF.

=====  =======  ========  ========  =========  ==================  ======================
Run    Commit   WNS (ps)  TNS (ps)  Hold (ps)  Skew at registers   Sign-off clock check
=====  =======  ========  ========  =========  ==================  ======================
1      36b43b6  -849.4    -83,367   -82.8      507 ps              not run
2      dd85406  -20.6     -59       +9.4       94 ps               3 of 16 items fail
3      203f308  -34.1     -89       +8.6       98 ps (23.8 ps)     16 of 16 pass
=====  =======  ========  ========  =========  ==================  ======================

The skew in brackets is sign-off's ``clock_skew_ns`` over the top's own registers. The
core tree has 225 buffers and the register tree 15. ``reg_clk`` reaches its 105 sinks at
152 to 154 ps.

Not checked here
----------------

Flat timing through the slices was not run in this record, so the balance between the
top's registers and the slices' registers rests on the slices' timing views.
