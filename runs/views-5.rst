=====================================================================
Run views-5: hand-off views from the layout of run eco-8
=====================================================================

Run views-5 is ``make views-only VIEWS_RESULTS=folder`` and then
``make views-compare`` at commit b12be9e, on a copy of the final layout
of run eco-8 (``6_final.odb``, sha256 b83e7b7d..., with its GDS and scan
chain list), two threads. Both recipes ended with status 0 and wrote
every view into ``build/views/``: the GDS, the LEF abstract, the netlist
and the physical netlist, the functional and shift SDC, and a Liberty
model and SPEF for SS, TT and FF, one session a corner.

The comparison times the models against the block's netlist and SPEF at
the six ports of runs views-3 and views-4, in ps. The block side now
reads its parasitics before its constraints, as sign-off does:

================  ===============  ========  ========  ========  ========
Port              quantity         SS model  SS block  FF model  FF block
================  ===============  ========  ========  ========  ========
axi_arvalid       clock-to-output  532.9     535.2     354.1     355.9
cipher_out_valid  clock-to-output  617.8     618.4     412.5     413.0
encoder_valid     clock-to-output  575.8     576.6     367.2     368.1
axi_rvalid        setup            76.0      76.0      2.2       2.2
cipher_in_valid   setup            183.9     183.9     53.2      53.2
encoder_ready     setup            195.8     195.8     56.1      56.1
================  ===============  ========  ========  ========  ========

The models stay within 2.3 ps of the block, as in run views-4. Setup at
``cipher_in_valid`` fell from 226.3 to 183.9 ps at SS with the repair
stage's added swaps. The models rest on the SRAMs' typical-only timing
and are estimates on paths through the macros. The integration notes
quote this run.
