Connection-ID matcher interface
===============================

The matcher ``cid_matcher`` takes the bytes that follow the flags byte of a
QUIC short header and returns the flow handle of the longest stored
connection ID that they begin with. Entries are written and removed through
the learn port. Class lengths are set and counters are read through an
AHB-Lite slave on the fabric clock. This document gives everything that is
seen at the ports and registers, and is the reference for the testbench and
the reference model. It describes the base design, which A0, B0 and the
1.2 GHz grade share, and the grade's metal revision A1, which adds one
register and whose registers B0 of the grade keeps (see `Revisions`_). The
8k-entry derivative stores four entries in each bank row and is described in
its own section.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Range
     - Value
     - Meaning
   * - ``CLASSES``
     - 3 to 5
     - 5
     - Number of length classes, and so of probes per bucket side for each header
   * - ``SCAN_CHAINS``
     - fixed
     - 24
     - Width of ``scan_in`` and ``scan_out``

Revisions
---------

A1 differs from the base only in the registers. Everything that this
document does not give for A1 alone holds for both. B0 of the grade reads
and behaves at its ports and registers exactly as A1, so what is given for A1
holds for it too. Its SRAM clock gates are not seen at the ports. The 8k-entry
derivative has A1's registers with an ``ID`` of its own and four-entry
buckets, as given in `The 8k-entry derivative`_.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Registers added to the base
   * - Base: A0, B0 and the 1.2 GHz grade
     - 0x4349_4401
     - None
   * - A1, the metal revision of the 1.2 GHz grade
     - 0x4349_4402
     - ``STORE_PEAK`` at 0x058
   * - B0 of the 1.2 GHz grade
     - 0x4349_4402
     - ``STORE_PEAK`` at 0x058, as A1
   * - The 8k-entry derivative
     - 0x4349_4403
     - ``STORE_PEAK`` at 0x058, as A1, with four-entry buckets (see
       `The 8k-entry derivative`_)

Ports
-----

All ports of the core domain are sampled and driven on the rising edge of
``clk``. The AHB-Lite ports and ``hresetn`` are sampled and driven on the
rising edge of ``hclk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz (1.2 GHz in the 1.2 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous assertion, synchronized inside
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Header handshake
   * - ``hdr_data``
     - in
     - 192
     - ``clk``
     - Header (see `Header`_)
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Result handshake
   * - ``res_data``
     - out
     - 40
     - ``clk``
     - Result (see `Result`_)
   * - ``lrn_valid``, ``lrn_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Learn request handshake
   * - ``lrn_data``
     - in
     - 192
     - ``clk``
     - Learn request (see `Learn request`_)
   * - ``lrsp_valid``, ``lrsp_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Learn response handshake
   * - ``lrsp_data``
     - out
     - 32
     - ``clk``
     - Learn response (see `Learn response`_)
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, synchronous to ``hclk``
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode, held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     -
     - Scan chain ends. In the RTL ``scan_out`` is driven low, and the chains
       are stitched in the layout.

A transfer takes place on a rising edge where both valid and ready are high.
A source keeps valid and its data steady until the transfer. Ready may rise
and fall without a valid. Every input goes to a register, through at most
the load enable or select of that register (a valid or ready input), and
every output comes from a register. The one exception is that ``hdr_ready``
and ``lrn_ready`` are forced low while the core reset is asserted or a table
clear is running.

Header
------

.. list-table::
   :header-rows: 1

   * - Bits of ``hdr_data``
     - Field
     - Meaning
   * - 191:32
     - ``window``
     - The 20 bytes after the flags byte. Byte 0 is in bits 191:184, byte 19 in bits 39:32.
   * - 31:16
     - ``mask``
     - Bit *c* enables class *c* for this header. Bits at and above ``CLASSES`` are ignored (bits 31:21 at five classes).
   * - 15:0
     - ``tag``
     - Returned unchanged with the result

A class is probed for a header when its mask bit is set and the class is
enabled in its ``CLASS`` register with a length from 1 to 20. A class with
its enable set and a length of 0 or above 20 counts as disabled everywhere,
for the bank offsets too. A header for
which no class is probed still gets a result, a miss, in its turn.

Result
------

Results leave in exactly the order in which their headers were accepted.

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
     - Meaning
   * - 39
     - ``hit``
     - 1 when an entry matched
   * - 38:34
     - ``length``
     - Length in bytes of the class that matched, 0 on a miss
   * - 33:16
     - ``handle``
     - Flow handle of the entry that matched, 0 on a miss
   * - 15:0
     - ``tag``
     - The header's tag

Lookup rule
-----------

For each probed class *c* with length *L(c)*:

1. The key is the window with bytes *L(c)* to 19 set to zero.
2. CRC A is the CRC-32 with polynomial 0x04C11DB7 and CRC B the CRC-32 with
   polynomial 0x1EDC6F41, both over the 20 key bytes, byte 0 first and each
   byte most significant bit first, with a zero initial value, no reflection
   and no final inversion.
3. The fingerprint is ``{A[31:12], B[31:12]}`` (40 bits).
4. The bucket rows are ``A[7:0]`` and ``B[7:0]``.
5. The bank offsets *oA* and *oB* are ``A[9:8]`` and ``B[9:8]`` of the key
   of the shortest enabled class (the one with the smallest length, the lower
   class number on a tie), computed from the same window. Bucket A of class
   *c* lies in bank ``(oA + c) mod 4`` and bucket B in bank
   ``4 + ((oB + c) mod 4)``. All probes of one header therefore reach
   different banks on each side for up to four classes. At five classes
   the buckets of class 4 lie in the same two banks as those of class 0.
6. An entry matches when it is valid, its length equals *L(c)* and its
   fingerprint equals the key's.

A class hits when an entry in bucket A, bucket B or the overflow store
matches. Should one key be stored more than once, the handle reported is that
of the first match in the order bucket A entry 0, bucket A entry 1, bucket B
entry 0, bucket B entry 1, overflow store from entry 0 upwards. A learned key is stored in the banks of the lowest enabled class
with its length (see `Learn request`_), so when two enabled classes have the
same length, only the lower one finds entries in the banks, and a header
whose mask selects only the higher one finds only entries in the overflow
store. The one exception is at five classes: classes 0 and 4 share banks and
rows, so a header that selects only class 4 also finds class 0's entries in
the banks. The result reports the hit of the class with the greatest length.
When two hitting classes have the same length, the lower class number is
reported. The lengths, enables and offsets used for a header are those in
force on the cycle in which the header was accepted.

Since the bank offset depends on which classes are enabled and on their
lengths, a stored entry is found only while the class configuration is the
one under which it was inserted. After any write that changes a class's
length or enable, software must clear the table (``CTRL.TABLE_CLEAR``) and
insert the entries again.

Latency and rate
----------------

Latency is counted from the clock edge on which a header is transferred to
the edge on which its result is transferred. It is at most 11 cycles for a
header whose probes, and those of every older header still in flight, meet no
probe of another header and no learn access at the banks, while ``res_ready``
stays high. This includes, at five classes, a
header whose class 0 and class 4 probes share a bank. Each bank serves one
probe a cycle, so such a header holds its two shared banks for two cycles.

With headers offered every cycle and learn requests offered back to back,
the block must carry at least one header every two cycles (562.5 Mpps at
1.125 GHz) at three or four classes, and one every 2.5 cycles (450 Mpps) at
five. This holds for random windows and for a burst of one repeated window.
The counts are of the ``CLASSES`` parameter: the five-class block is held to
the five-class figures whichever of its classes are enabled. The 1.2 GHz
grade, A1 and B0 of the grade carry the same headers per cycle, and at five
classes must reach 562.5 Mpps (0.469 headers per cycle at 1.2 GHz) for random
windows and 450 Mpps for a burst of one repeated window.

Storage
-------

Each of the eight banks holds 256 rows of two 64-bit entries. Entry 0 is in
bits 63:0 of the row and entry 1 in bits 127:64. The overflow store holds 16
entries of the same format. In total 4,112 entries can be stored.

.. list-table::
   :header-rows: 1

   * - Bits of an entry
     - Field
   * - 63
     - valid
   * - 62:58
     - length in bytes
   * - 57:18
     - fingerprint
   * - 17:0
     - handle

Learn request
-------------

The learn engine performs one request at a time. ``lrn_ready`` stays low
from the transfer of a request until its response has been taken. A request
uses the class configuration in force on the cycle of its transfer.

.. list-table::
   :header-rows: 1

   * - Bits of ``lrn_data``
     - Field
     - Meaning
   * - 191:32
     - ``window``
     - Key bytes, as in the header. Bytes at and beyond ``length`` are ignored.
   * - 31:28
     - ``op``
     - 1 insert, 2 delete. Other codes are refused with status ``BAD_REQUEST``.
   * - 27:23
     - ``length``
     - Key length in bytes. It must equal the length of an enabled class. The
       key's banks are those of the lowest enabled class with this length.
   * - 22:18
     - reserved
     - Ignored
   * - 17:0
     - ``handle``
     - Flow handle for an insert, ignored for a delete

An insert first looks for the key (same length and fingerprint) in its two
buckets and in the overflow store. A key that is found has its handle
replaced, status ``UPDATED``. Otherwise the entry is written into the lowest
free entry of the bucket with fewer valid entries, bucket A when both hold the
same number. When both
buckets are full it is written into the lowest free entry of the overflow
store. When that is full too, nothing is written and the status is
``FULL``. A delete clears the valid bit of the matching entry, or answers
``NOT_FOUND``. When the key is stored more than once, the first match in the
order bucket A entry 0, bucket A entry 1, bucket B entry 0, bucket B entry 1,
overflow store from entry 0 upwards is the one updated or deleted.

A request whose length does not equal the length of an enabled class, or
whose length is 0 or above 20, is refused with ``BAD_REQUEST``, as is an
unknown operation. Nothing is written for a refused request.

Learn response
--------------

.. list-table::
   :header-rows: 1

   * - Bits of ``lrsp_data``
     - Field
     - Meaning
   * - 31:28
     - ``status``
     - See below
   * - 27:26
     - ``place``
     - Of the entry written, updated or removed: 0 bucket A, 1 bucket B, 2 overflow store, 3 none
   * - 25:22
     - ``slot``
     - Of the entry written, updated or removed: its number within the bucket (0 or 1) or the overflow store (0 to 15), 0 with place 3
   * - 21:18
     - reserved
     - 0
   * - 17:0
     - ``handle``
     - For an insert (``INSERTED``, ``UPDATED`` or ``FULL``) the request's handle. For a delete the handle of the entry removed, 0 for ``NOT_FOUND``. 0 for ``BAD_REQUEST``.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ``INSERTED``
     - A new entry was written
   * - 1
     - ``UPDATED``
     - The key was stored already and its handle was replaced
   * - 2
     - ``DELETED``
     - The entry was removed
   * - 3
     - ``NOT_FOUND``
     - Delete of a key that is not stored, nothing changed
   * - 4
     - ``FULL``
     - Both buckets and the overflow store are full, nothing changed
   * - 5
     - ``BAD_REQUEST``
     - Unknown operation or a length of no enabled class, nothing changed

The response is sent only after its write has been made in the bank or in
the overflow store. Every header accepted in a cycle after the response
transfer sees the change. A header accepted before it, or in the same cycle,
may see the table either before or after the change, and which one is not
specified.

Learn accesses take priority over header probes at every bank, so header
traffic cannot hold off learning. An operation takes at most 24 cycles from
its transfer to its response when ``lrsp_ready`` is high.

Registers
---------

The AHB-Lite slave supports 32-bit single transfers. Burst types are taken
as single transfers. A transfer with ``ahb_hsize`` other than 2 (word), an
address with bits 1:0 not zero, or an address that is not listed answers
with a two-cycle ERROR response and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read
     - fabric
     - 0x4349_4401, on A1 0x4349_4402, on the 8k-entry derivative 0x4349_4403
     - Block identifier and version. Bits 7:0 give the revision, 1 on the base, 2 on A1 and 3 on the 8k-entry derivative.
   * - 0x004
     - ``STATUS``
     - read
     - fabric
     - none
     - Bit 0 ``CORE_DOWN``: the core domain is in reset or has not yet seen the end of a request cut by its reset
   * - 0x008
     - ``CTRL``
     - read, write
     - core
     - 0
     - Bit 0 ``TABLE_CLEAR``: write 1 to clear the table, reads 1 while a clear runs, the one after a core reset included. A write of 1 while a clear runs joins that clear. Bit 1 ``COUNT_CLEAR``: write 1 to zero all counters (on A1 also ``STORE_PEAK``), reads 0.
   * - 0x010 + 4 *c*
     - ``CLASS`` *c*, *c* below ``CLASSES`` (0x010 to 0x020 at five classes)
     - read, write
     - core
     - 0
     - Bits 4:0 ``LENGTH`` in bytes, bit 8 ``ENABLE``. A class is used only when enabled with a length from 1 to 20.
   * - 0x040
     - ``HIT_COUNT``
     - read
     - core
     - 0
     - Results returned with a hit
   * - 0x044
     - ``MISS_COUNT``
     - read
     - core
     - 0
     - Results returned with a miss
   * - 0x048
     - ``CONFLICT_COUNT``
     - read
     - core
     - 0
     - Cycles in which at least one header probe lost its bank, to an older header, to a learn access, or (at five classes) to the class 0 probe of its own header
   * - 0x04C
     - ``OVERFLOW_COUNT``
     - read
     - core
     - 0
     - New entries written into the overflow store
   * - 0x050
     - ``FAIL_COUNT``
     - read
     - core
     - 0
     - Inserts answered ``FULL``
   * - 0x054
     - ``STORE_USED``
     - read
     - core
     - 0
     - Valid entries in the overflow store, 0 to 16
   * - 0x058
     - ``STORE_PEAK``, A1 only
     - read
     - core
     - 0
     - Bits 4:0, the highest value that ``STORE_USED`` has taken since the
       core reset or the last ``COUNT_CLEAR``. On the base the address is not
       listed and answers ERROR.

Counters are 32 bits wide and wrap. Result counters advance on the result
transfer. ``COUNT_CLEAR`` zeroes the five counters and leaves ``STORE_USED``,
which is an occupancy. Bits that no field names read 0. Writes to read-only
registers are ignored and answer OKAY.

On A1, ``STORE_PEAK`` is loaded from the same registered occupancy that
``STORE_USED`` reads, on the same clock edge, so in every core cycle it is at
least the value that ``STORE_USED`` holds. A read of ``STORE_USED`` followed by
a read of ``STORE_PEAK``, with no ``COUNT_CLEAR`` or core reset between them,
therefore never gives a lower peak. ``COUNT_CLEAR`` zeroes ``STORE_PEAK`` with
the counters, and one core cycle later it holds the current occupancy again.
No read can fall in that cycle, so a read after the clear returns the highest
occupancy since the write. A table clear empties the overflow store and leaves
``STORE_PEAK`` as it is. ``STORE_PEAK`` is a core-domain register, so it
answers ERROR while ``STATUS.CORE_DOWN`` is set and returns to 0 with the core
reset.

A core-domain register is reached through a request and acknowledge
handshake between the clocks, so such a transfer is extended by wait states
(``ahb_hreadyout`` low). With ``clk`` at 1.125 GHz and ``hclk`` at 250 MHz
it has 4 wait states, or 5 when its address phase falls in the last cycle of
another core-domain transfer (the same with ``clk`` at 1.2 GHz), because a new request waits until the
acknowledge of the previous one is seen low. These are the counts of the
RTL, and in silicon a synchronizer that resolves late can add one. At other
clock ratios the number of wait states is free. A counter
read returns the value at one core cycle during the transfer. While
``STATUS.CORE_DOWN`` is set, a transfer to a core-domain register answers
ERROR without wait states for the handshake, and has no effect.

After a fabric reset the slave raises no request to the core before the
eighth rising edge of ``hclk`` at which ``hresetn`` is high, so that the
acknowledge of a request that the reset cut short has been seen low before a
new request goes out. Counting the first rising edge with ``hresetn`` high as
edge 1, a core-domain transfer whose address phase is on edge *k* therefore
has 7 - *k* wait states more than stated above for *k* up to 7, which is 6
more in the first cycle after the reset, and none from edge 7 on. Fabric
registers answer without wait states from edge 1.

``ahb_hrdata`` is 0 from the first rising edge of ``hclk`` at which
``hresetn`` is low. It carries the read data in the last cycle of the data
phase of a read that answers OKAY and keeps that value in every other cycle,
through wait states, ERROR responses, writes and idle bus cycles, until the
next such read.

A write to ``CLASS`` *c* applies to every header and learn request accepted
after the AHB transfer of the write completes. One accepted during the
transfer's wait states may use either configuration. Headers already
accepted keep the configuration that they were accepted with.

A write of ``TABLE_CLEAR`` stops accepting headers and learn requests and
waits until every accepted header's result has been made, no more than two
results wait for ``res_ready`` (the two that the result port holds), and the
learn response has been taken. It then clears all rows and the overflow
store. Results not yet taken stay valid through it.
``CTRL.TABLE_CLEAR`` reads 1 from the write, through the drain, until the
clear ends, and ready returns when it ends. ``hdr_ready`` and ``lrn_ready``
are low for 263 cycles from the first cycle of a clear that waits for no
result and no learn response. After a learn response that a clear waited for,
the first transfer can be taken on the 262nd ``clk`` edge after the one that
transfers the response, and after a core reset on the 261st ``clk`` edge after
the reset ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What it leaves
   * - ``rst_n`` low
     - The whole core domain: headers and learn requests in flight are
       dropped, results and responses not yet taken are lost, counters,
       ``CLASS``, ``CTRL`` and on A1 ``STORE_PEAK`` return to 0. After the
       release the table clear runs (261 cycles, see `Registers`_), during which
       ``hdr_ready`` and ``lrn_ready`` stay low. The first transfer after ready rises is taken.
     - The fabric domain. AHB accesses to fabric registers go on.
       Core-domain accesses answer ERROR while ``STATUS.CORE_DOWN`` is set.
   * - ``hresetn`` low
     - The AHB slave. ``ahb_hreadyout`` stays high and ``ahb_hresp`` low
       during the reset. A transfer whose address phase falls in the first
       cycle after ``hresetn`` rises is taken, a core-domain one with the
       wait states of the settle count (see `Registers`_). A core-domain
       write that the fabric reset cuts short may or may not take effect.
     - The core domain, its table, counters and configuration

``rst_n`` is taken through two synchronizing stages, so the core reset
takes effect two ``clk`` cycles after ``rst_n`` falls and ends two cycles
after it rises. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must
stay low for at least two ``clk`` cycles. ``STATUS`` follows
the core through a synchronizer that ``hresetn`` does not reset. ``hresetn`` must be
synchronous to ``hclk``. ``STATUS.CORE_DOWN`` is set by the core reset and
clears once the core has seen the handshake request low after the reset and
at least 16 ``clk`` cycles have passed since the reset ended, so that a core
reset shorter than one ``hclk`` period during a core-domain transfer gives an
ERROR response and no change, never a change with an ERROR or an OKAY without
a change. This holds with ``hclk`` at 200 MHz or more: the slave sees
``CORE_DOWN`` through two ``hclk`` edges and the core sees the request through
two ``clk`` edges, 11.7 ns at 200 MHz and 1.2 GHz, within the 17 ``clk``
cycles (14.2 ns at 1.2 GHz) for which a two-cycle reset holds ``CORE_DOWN``.
With no core-domain transfer under way, ``CORE_DOWN`` clears on the 16th
``clk`` edge after the core reset ends, and a read of ``STATUS`` whose address
phase is on the third rising ``hclk`` edge after that or later returns 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Header probes of several headers for one bank in one cycle
     - The oldest header wins, the others retry the next cycle. Results keep accept order.
   * - The class 0 and class 4 probes of one header (five classes)
     - Class 0 takes the bank first and class 4 the next cycle the bank is free
   * - A learn access and header probes for one bank in one cycle
     - The learn access wins
   * - A learn write to a row that a header in flight also reads
     - The header sees the row either before or after the write (order free), unless it was accepted after the learn response
   * - A ``CLASS`` write while headers are in flight
     - Each header uses the configuration of its accept cycle
   * - Two classes with the same length
     - Both are probed, and the lower class number is reported on a hit
   * - ``TABLE_CLEAR`` while headers or a learn operation are in flight, or
       results wait for ``res_ready``
     - The clear waits as `Registers`_ gives, then the table is cleared
   * - An AHB transfer during a core-domain transfer's wait states
     - Not possible in AHB-Lite, since the bus is held
   * - A learn write to the overflow store during a read of ``STORE_USED`` or
       ``STORE_PEAK``
     - The read returns the value of one core cycle of the transfer, before
       or after the write (order free)
   * - ``COUNT_CLEAR`` while a learn operation changes the overflow store (A1)
     - ``STORE_PEAK`` restarts from the occupancy one cycle after the clear and
       follows every later change
   * - ``TABLE_CLEAR`` and ``COUNT_CLEAR`` in one write (A1)
     - ``STORE_PEAK`` restarts from the occupancy at the write, follows the
       store while the clear lets the learn operation in flight finish, and
       keeps its value when the store is emptied

The 8k-entry derivative
-----------------------

The 8k-entry derivative, ``cid_matcher_8k``, stores four entries in each bank
row where the base stores two. It reads and behaves at its ports and registers
as B0 of the grade, and so as A1, except in what this section gives. Its
ports, their widths and fields, the lookup rule for each class, the latency
bound and every register other than ``ID`` are unchanged. Its core clock is
1.2 GHz, as the grade's.

.. list-table::
   :header-rows: 1

   * - Item
     - Base, A1 and B0 of the grade
     - 8k-entry derivative
   * - ``ID``
     - 0x4349_4401 or 0x4349_4402
     - 0x4349_4403. Bits 7:0 read 3, which means A1's registers and
       four-entry buckets
   * - Bank row
     - Two entries, entry *e* in bits 64\ *e* + 63 to 64\ *e*
     - Four entries, slot *s* in bits 64\ *s* + 63 to 64\ *s*
   * - Entries that can be stored
     - 4,112
     - 8,208, of which 16 in the overflow store
   * - Order of the first match, for the reported handle, an update and a
       delete
     - Bucket A entry 0, bucket A entry 1, bucket B entry 0, bucket B entry
       1, overflow store from entry 0 upwards
     - Bucket A slots 0 to 3, bucket B slots 0 to 3, overflow store from
       entry 0 upwards
   * - Place of a new key
     - The lowest free entry of the bucket with fewer valid entries, bucket A
       when both hold the same number, then the overflow store
     - The same rule over four slots
   * - ``lrsp_data.slot`` with place 0 or 1
     - 0 or 1
     - 0 to 3
   * - ``CONFLICT_COUNT``
     - Cycles in which a header probe lost its bank
     - The same, and a probe that waits for the second cycle of a learn
       write at its bank loses that cycle
   * - Rate at 1.2 GHz, five classes, learn back to back
     - 562.5 Mpps (0.469 headers per cycle) for random windows, and 450 Mpps
       for a burst of one repeated window, on the grade, A1 and B0 of the
       grade
     - The same

A class hits when one of the four entries of bucket A, one of the four of
bucket B or an entry of the overflow store matches under rule 6 of `Lookup
rule`_. An insert of a stored key replaces the handle of its first match
(``UPDATED``). A new key is written into the lowest free slot of the bucket
with fewer valid entries, which holds 0 to 3, bucket A when both hold the same
number. When both buckets hold four it is written into the lowest free entry
of the overflow store, and when that is full too the status is ``FULL``. A
delete removes the first match, and its response carries that entry's handle.

Software must handle ``FULL`` at any count. The usable capacity that the
model measures is given in "Connection-ID matcher plan", section Capacity of
the derivative.

The bank writes a learned entry by reading its row and writing it back in
the next cycle with one slot replaced. An operation that writes a bucket
therefore answers one cycle later than on the base, and the bound of 24
cycles from its transfer to its response holds. The response is still sent
only after the write has been made.

A header whose probes wait at the banks for probes of older headers or for
learn accesses gets its result at most 18 cycles after its accept, provided
that ``res_ready`` has stayed high since the oldest header still in flight was
accepted.
From the cycle in which the header first asks for its banks, a bank that it
waits for serves every cycle, either an older header, the learn engine or the
header itself, until its last probe there is granted. At most two older
headers are in flight in the router, with at most two probes each at one bank
(the bank that classes 0 and 4 share), so the 11 cycles of a header without
conflict grow by at most four cycles for older probes and by the learn cycles
at that bank. The learn engine takes a bank for at most three cycles in one
operation, a read and the two cycles of a write, and the next operation reaches
any bank only after the response, at least nine cycles after the write, so at
most three learn cycles fall in that wait. A result held by ``res_ready`` low
delays its own and later results, and the bound does not cover them.

.. list-table:: Where requests meet in the derivative
   :header-rows: 1

   * - Case
     - Outcome
   * - A header probe and a learn write to one row
     - The header sees either the whole row before the write or the whole
       row after it, never a mix. The three slots that the write does not
       select are seen as stored throughout. Which of the two is free for a
       header accepted before the learn response transfer or in its cycle.
       A header accepted after it sees the new row
   * - A header probe and a learn write to one bank
     - The write holds the bank for two cycles, in which the probe waits.
       Each cycle in which a probe waits counts in ``CONFLICT_COUNT``
   * - Learn operations that write one row or one bank back to back
     - Each write is complete before its response, and the next operation
       reads the row after it, so every write keeps the slots that the
       earlier ones wrote
   * - ``TABLE_CLEAR`` or a core reset and a learn write
     - As on the base. The clear waits for the learn operation, and a core
       reset empties the whole table
