Trial synthesis and placement at 3, 4 and 5 classes
===================================================

The number of length classes sets the size of the hash unit, the router's
slots, the overflow store's search and the resolver. The RTL of commit
543d53e was synthesized and placed at ``CLASSES`` = 3, 4 and 5, on the
designed floorplan at 889 ps with the SS libraries and the SRAM derate. Scan
swap replaces flops one for one, so the count after scan insertion equals the
synthesized count. The four synchronizer first stages stay plain flops.

.. list-table::
   :header-rows: 1

   * - Classes
     - Cells after scan insertion
     - SLVT, synthesized
     - Cells placed, with repair buffers
     - Cell area placed, um2
     - Placed WNS at SS, ideal clocks
     - Middle band density
   * - 3
     - 39,541
     - 4.0%
     - 49,819
     - 7,233
     - +38.8 ps
     - 49.3%
   * - 4
     - 45,809
     - 4.6%
     - 52,997
     - 8,388
     - +50.2 ps
     - 48.9%
   * - 5
     - 52,950
     - 4.4%
     - 61,135
     - 9,458
     - +67.5 ps
     - 51.7%

Five classes come nearest 50,000 cells after scan insertion (2,950 over,
against 4,191 under at four). At five classes, though, classes 0 and 4 share
a bank on each side, so a header needs two cycles of one bank and the router
cannot carry more than 0.5 headers per cycle (562.5 Mpps) before learn takes
its share. A throughput run of the RTL of the same day at five classes,
with saturating headers and back-to-back learn inserts, carried 0.486
headers per cycle (547 Mpps), under the 562 Mpps that the specification
requires at three or four classes (the model's one-flow burst gives 0.469).
That run was made outside the committed bench and is not repeatable from
the repository. Four classes are therefore used, the planned value, at 45,809 cells
after scan and 52,997 once placed. Three classes would fall 10,459 cells short.

The ten worst setup paths at four classes all end in the first stage of the
hash unit: 15 to 19 levels, nearly all XOR2 and XNOR2 of 55 to 67 ps each,
with no wire or buffer problem.

.. code-block:: text

   slack 50.2  u_input.header_window[157]  ->  u_hash.stage_high_b[12]
   slack 50.3  u_input.header_window[157]  ->  u_hash.stage_high_b[72]
   slack 50.5  u_input.header_window[157]  ->  u_hash.stage_high_b[52]
   slack 52.4  u_input.header_window[97]   ->  u_hash.stage_high_a[0]
   slack 55.5  u_input.header_window[157]  ->  u_hash.stage_high_b[32]
   slack 60.6  u_input.header_window[156]  ->  u_hash.stage_low_b[12]
   slack 61.2  u_input.header_length[9]    ->  u_hash.stage_high_b[26]

Before setup repair the placement missed by 230.6 ps (TNS -29.6 ns over 547
endpoints), worst at ``u_control.u_csr.read_snapshot`` and
``u_learn.window``. Repair closed every one of them. Placed hold was +17.8 ps
with ideal clocks. The placed timing was within the 5% of the period that
the trial allows, so no RTL change was made for it, and the flow went on to
the clock tree.
