r47 and r48: trial builds of release 2.1.1
==========================================

Two builds of the repaired RTL with release 2.1's back end, started from
clean checkouts into empty build folders to see the layout before the
release commit was fixed. Neither ran to the end, and neither is a sign-off
run.

Run r47 started at commit c117854 and again at dcd6054, and was stopped
after the spare cells, because the RTL of the APB bridge changed under it
(the second two-stage synchronizer on the core reset failed the locked
``reset_sweep`` run and the stream testbench, as the runs table says). Its
placed database ``8_spares.odb`` served to judge the new shift constraints
before any build used them:

.. code-block:: text

   shift constraints of release 2.1 (scan_en held at the port):
   Error: check_place.tcl, 51 in shift, 7152 register clock pins have no clock arrival,
   for example {axi_wdata[0]$_DFF_P_/CLK} {axi_wdata[100]$_DFF_P_/CLK} {axi_wdata[101]$_DFF_P_/CLK}

   shift constraints of release 2.1.1 (SE pins held, macro gate enables at 0):
   in shift, every register but the spare flip-flops has a clock arrival

With release 2.1.1's shift constraints the timer gave no arrival at 92
register clock pins of that database, the 84 spare flip-flops and the eight
macros behind their closed gates, against 7,244 with release 2.1's.

Run r48 started at commit b318230 at 21:06 UTC and was stopped in its
detailed route at 23:26, beside run r49, so that r49, the build of the
release commit, could have the cores. Its synthesized netlist and its
clock-stage database are byte for byte those of r49, since the commits
between them change only a testbench run and documents. The clock stage
gave 33.2 ps as its worst estimated slew at the loads of an upper net, nine
leaf splits, one branch split and four region splits.
