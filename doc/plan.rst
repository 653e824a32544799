Connection-ID matcher plan
==========================

The connection-ID matcher (``cid_matcher``) finds the flow handle of a QUIC
short-header packet from the bytes that follow its flags byte. A short header
does not carry the length of its connection ID, so the matcher probes every
enabled length class at once and returns the longest stored match. The ASIC
taps eight 400GbE ports and has one matcher for each. The specification asks
for one header every two core cycles, 562 Mpps at the 1.125 GHz core clock,
which covers one port of minimum-size short-header frames, and accepts
450 Mpps at five length classes. The matcher is built with five classes and
carries 545.6 Mpps in the sustained testbench run. The block is
implemented and signed off flat, as one level, in ASAP7 with eight
``fakeram_256x128`` SRAMs as its table.

What is seen at the ports and registers is specified in "Connection-ID
matcher interface", and what chip integration needs is given in
"Connection-ID matcher integration notes". This document describes how the
block meets them.

Lookup
------

A length class *c* has a programmable length L(c) of 1 to 20 bytes and an
enable. For each class that a header probes, the ID window is cut to L(c)
bytes and hashed with two CRC-32 polynomials. Each CRC gives one bucket
address, and the upper 20 bits of both form a 40-bit fingerprint. The exact
rule is in "Connection-ID matcher interface", section Lookup rule.

The table follows "A Parallel Multiple Hashing Architecture for IP Address
Lookup" (Lim and Jung). Every length is an exact-match search, all of them run
in parallel and a priority select keeps the longest hit (Sections IV.A and
IV.E). CRC serves as the hash function (Section IV.B). Two hash functions
index buckets of two entries, an insert goes to the less-loaded bucket and to
the first table on a tie, and what fits in neither goes to a small overflow
store that is searched with the tables (Sections III, IV.C and IV.D). The
matcher departs from the paper in two points. Its classes share one table
instead of a table for each length, because every entry carries its length
and the length is part of the match. The overflow store is 16 entries of flops
instead of a TCAM.

A bucket is one 128-bit SRAM row of two 64-bit entries. The eight banks of 256
rows hold 4,096 entries, and the overflow store holds 16 more. Bucket A always
lies in banks 0 to 3 and bucket B in banks 4 to 7, so the two probes of one
class never meet in a bank.

Bank selection
~~~~~~~~~~~~~~

The banks of all probes of a header are set by the key of the shortest enabled
class and rotated by the class number. Bucket A of class *c* lies in bank
(oA + c) mod 4 and bucket B in bank 4 + ((oB + c) mod 4), where oA and oB are
bits 9:8 of CRC A and CRC B of that shortest key. Rows are bits 7:0 of each
class's own CRC. At up to four classes the probes of one header therefore fall
in four different banks on each side. Spreading lookups over parallel memories
by bits of the key is the method of "A Parallel IP Lookup Algorithm for Terabit
Router" (Zheng, Lu and Liu), Section III.B.

The first plan drew the bank bits from each class's own CRC. The window of a
flow is the same in every packet, so a burst of one flow then repeats one bank
pattern in every header. When three or four of a header's four A probes fall
in one bank, that bank needs three or more cycles for each header, and the
flow runs at 0.33 headers per cycle or less (375 Mpps against 562). Of the 256
patterns of four classes over four banks, 52 place three or more probes in one
bank, so about 36% of flows (1 - (204/256)^2) fall that far on one side or
the other. Two probes in one bank already limit a flow to 0.5 headers per
cycle before learn takes its share. In the project's model run the earlier
rule left 99.1% of one-flow bursts at four classes below 0.5, the worst at
0.236 (266 Mpps). With the rotation a header never conflicts with itself at
three or four classes.

At five classes, the number built, class 4 lies in the banks of class 0 on
each side. A header that probes both holds these two banks for two cycles,
class 0 first, so no flow exceeds 0.5 headers per cycle and such a header
takes one cycle more (see Pipeline). The lost cycle of class 4 counts in
``CONFLICT_COUNT``. The rates below include the shared banks.

The price is that the bank of an entry depends on which class is the shortest
enabled one. A change of any class length or enable moves entries to other
banks, so it requires a table clear (``CTRL.TABLE_CLEAR``) and a reload.

Capacity
~~~~~~~~

Inserts follow the requirement's rule: the less-loaded of the two buckets,
bucket A on a tie, then the overflow store, with no relocation of stored
entries. A table of this kind is full in practice well before every entry is
used. Lim and Jung load their two-entry buckets to half of all entries and
report an overflow of 0.52% of the prefixes (Section V, Table 1).

The project's capacity model (``model/capacity.py``, run by
``model/run_model.py``) inserts random distinct keys under this rule until the
first ``FULL``, over 300 seeds. The usable capacity is the number of entries
stored at that point, out of 4,112:

.. list-table::
   :header-rows: 1

   * - Keys
     - Median
     - 5th percentile
     - Lowest
   * - One class, 8 bytes
     - 2,226
     - 2,083
     - 1,957
   * - Four classes, 4, 8, 14 and 20 bytes
     - 2,214
     - 2,091
     - 1,972
   * - Five classes, 4, 8, 12, 16 and 20 bytes
     - 2,215
     - 2,088
     - 1,978

The usable capacity is therefore about 2,200 entries, a little over half of
the storage, and the shared banks of five classes do not change it. The
median is a planning figure and not a guarantee, so software must handle
``FULL`` at any count. The testbench's fill run inserts random keys of the
five classes of the last row until the first ``FULL`` and must store at
least the model's lowest figure, 1,978 entries.

Learn
~~~~~

The learn engine performs one operation at a time. It hashes the key with its
own hash lane, reads both buckets through the bank arbiters and searches the
overflow store. A stored key has its handle replaced. A new key is written
into the bucket with fewer valid entries, then into the lowest free entry of
the overflow store, or is refused with ``FULL``. The SRAM has no write mask,
so every write is a read-modify-write of the whole row. The learn engine is
the only writer and has one operation open at a time, so no read-modify-write
can overwrite another's change.

Learn accesses take priority over header probes at every bank arbiter. With
learn served last, one flow whose probes keep a bank busy every cycle would
hold off an insert for as long as its burst lasts, and the one-at-a-time
engine would then stop all learning. The engine reads bucket A and then
bucket B, writes one of them, and takes 19 cycles for an operation with a
bank write. Run back to back it takes 1.93% of bank cycles, under the 5%
that the specification allows, with at most one access per bank at a time,
so headers keep above the required rate with the priority in place (see
Probe router, whose rates include it).

The learn response is sent only after its write has been made in the bank or
in the overflow store. A header accepted after the response transfer reaches
the banks at least four cycles later (see Pipeline) and searches the overflow
store at least three cycles later, so it sees the change. Without this the
handshake tracker could reuse a handle while a header accepted after the
response still read the old row. A header accepted earlier may see the row
before or after the write.

Pipeline
--------

Header accept to result valid, with no bank conflict and ``res_ready`` high:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 0
     - Input register
     - West edge of the middle band
   * - 1, 2
     - Key masks and CRC matrices for every class, then the bank offsets of
       the shortest enabled class, and bank numbers, rows and fingerprints
       written into a router slot
     - Middle band, west half
   * - 3
     - Bank arbitration, grant and hold, request registered, overflow store
       search
     - Middle band, centre
   * - 4
     - Request transported and registered at the bank
     - Spine
   * - 5
     - SRAM read
     - Bank
   * - 6
     - Two-entry compare beside the SRAM, result registered
     - Bank
   * - 7
     - Result transported to the resolver
     - Spine
   * - 8
     - Result registered at the resolver, each table entry forms its own
       result
     - Middle band, east half
   * - 9
     - Longest-hit select at the head of the table, result register drives
       ``res_data``
     - Middle band, east half

The latency is 9 cycles against the requirement's bound of 11, which is fixed
by the flow-state engine. The ninth cycle was spent at the first synthesis,
where the far bank result fed the resolver table's decode directly and the
head select had no margin left. The two spare cycles are kept for stages that
placed timing may show to be needed. Because the compare is made beside each
SRAM, only a hit, a handle and a probe tag travel back along the spine.

At five classes a header that probes both class 0 and class 4 waits one cycle
in arbitration for its shared banks, and its result is valid in cycle 10.
"Connection-ID matcher interface" counts latency from the edge that transfers
the header to the edge that transfers the result, one more than the table,
and the testbench measures 10 cycles for a header without conflict and 11 for
one whose classes 0 and 4 share a bank. Counted that way the second meets the
bound with no cycle to spare, so no stage may be added between the input
register and the result register.

Probe router
~~~~~~~~~~~~

The router holds the probes of three headers, which is 30 probe slots at five
classes. Each of the eight bank arbiters grants one access a cycle, the learn
engine first, then the oldest header, then its lowest class. A probe that
loses stays in its slot and requests again in the next cycle. Grant and hold
are computed in the router's own cycle from its registered slots, and a bank
accepts every request that it is sent, so the grant-and-hold loop stays
inside the router in the centre of the band and does not span the strip.

Admission and stall are decided from registered state, so no grant fans out
into the hash pipeline in the same cycle. The input holds three credits, and
a header keeps one from its input register through the two hash stages until
the last of its probes is granted. The credit returns two cycles after that
grant. Headers without conflicts therefore enter three in every five cycles
(0.6 headers per cycle), and at five classes, where a header that probes
classes 0 and 4 holds its shared banks for two cycles, three in every six
(0.5). The first version of this plan took the three headers to be held in
the router alone, with a slot refilled one cycle after it empties, and its
model gave 0.892 headers per cycle at four classes. The rates below are those
of the pipeline as built. Zheng, Lu and Liu show that the queueing delay in
front of parallel memories stays small while the load of each memory stays
below about 0.8 (Section III.C). At five classes and 0.486 headers per cycle
a bank is busy for about 0.61 of its cycles with probes and 0.02 with learn.

The project's router model (``model/router_model.py``, run by
``model/run_model.py``) follows the pipeline as built, with the three
credits, results in accept order and the learn engine back to back. Random
flows are the mean of 4 seeds of 40,000 cycles, and one flow repeats one
header over every pair of offsets. The testbench figures come from the
``workload`` run (random windows with learn back to back) and the
``conflict`` run (a one-flow burst while inserts go back to back into the
banks that it keeps busy).

.. list-table::
   :header-rows: 1

   * - Classes
     - Random flows, model (Mpps)
     - One flow, model (Mpps)
     - Testbench, Mpps
     - Required, Mpps
   * - 3
     - 0.584 (657)
     - 0.584 (657)
     -
     - 562.5
   * - 4
     - 0.582 (655)
     - 0.582 (655)
     -
     - 562.5
   * - 5
     - 0.486 (546)
     - 0.480 (540)
     - 545.6 random, 506.2 one flow
     - 450

The rate in Mpps is the rate in headers per cycle times 1,125. Every case
meets its rate, with the least margin (12%) in the testbench's one-flow burst
beside inserts into its own shared banks. The learn engine back to back takes
1.93% of bank cycles in both the model and the testbench. The testbench runs
at five classes only, the RTL's setting. The model figures are from
``model/results.rst`` at commit 249a2fd and the testbench figures from
``tests/run_bench.sh`` at commit 57eab9f.

Resolver
~~~~~~~~

Every header gets a sequence number at acceptance, and the resolver collects
the results of its probes and of the overflow store search under that number,
as the lookup units of Zheng, Lu and Liu return results with a sequence number
to restore their order (Section III.B). Headers leave strictly in accept
order. The resolver keeps the hit of the greatest length, and the lower class
number when two classes have the same length. It has an entry for every header
that can be in flight, and admission waits for a free entry, so a stalled
``res_ready`` stops acceptance instead of dropping or reordering a result.

Configuration in flight
~~~~~~~~~~~~~~~~~~~~~~~

The class lengths and enables in force when a header is accepted, and the
bank offsets derived from them, travel with the header through the router and
the resolver. A ``CLASS`` write while headers are in flight therefore never
mixes two configurations in one result, and a class enabled in flight never
leaves the resolver waiting for a probe that was not sent.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Estimate at four classes, cells
   * - Hash unit
     - Four class lanes and the learn lane, key masks and CRC matrices
     - 20,000
   * - Probe router
     - 24 slots, 8 arbiters, request buses
     - 9,000
   * - Bank controllers
     - Eight, with request register, key, compare and read-modify-write
     - 5,000
   * - Overflow store
     - 16 entries in flops, searched with every class key
     - 5,500
   * - Resolver
     - Result table, longest-hit select, result buffer
     - 3,000
   * - Learn engine
     - One operation at a time, response
     - 1,000
   * - AHB slave and registers
     - Slave, clock-domain handshake, counters, configuration
     - 1,500
   * - Clock tree, repair and scan
     -
     - 6,000
   * - Total
     -
     - about 51,000

The estimate is replaced by the count at the first synthesis, and
``CLASSES`` is then set within 3 to 5 to come nearest to 50,000 cells after
scan insertion. The specification's cell ceiling is 100,000, twice the
estimate. SRAMs, clock gates, synchronizers and the reset synchronizer stand
behind wrappers.

The kit's behavioral model of the SRAM ORs a write into the row, so a handle
update, a delete or an insert over a freed entry would leave old bits set. The
project simulates with its own model of ``fakeram_256x128``, with the same
ports, in which a write replaces the row and an unknown address or enable
corrupts the array as the kit's model does.

Sizes
-----

At an average of about 0.12 um2 a cell, 51,000 cells take about 6,000 um2. One
SRAM is 16.72 um by 84 um (1,404.5 um2), so the eight take 11,236 um2. At the
specification's starting utilization of 50% the core is

    (6,000 + 11,236) / 0.5 = 34,472 um2.

The aspect ratio of 5:1 is height over width, so the width is the square root
of 34,472 / 5, which is 83 um, and the height is 415 um. The exact outline is
derived from the synthesized area and held as a goal on the die area. At five
classes synthesis gives 7,425 um2 of standard cells, so the core is
(7,425 + 11,236) / 0.5 = 37,325 um2, 86.4 um by 432 um on the site and row
grid, under the goal of 38,000 um2.

Floorplan
---------

The block is a tall strip in the port lane, held to the SerDes pitch. The
handshake tracker lies to the north, the port statistics block to the south,
the header source to the west and the result sink to the east.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - West column
     - x 0 to 16.7 um
     - Four SRAMs, flipped (FN) so that their pins face the spine
   * - East column
     - x 69.6 to 86.3 um
     - Four SRAMs, unflipped (N), pins facing the spine
   * - Spine
     - x 16.7 to 69.6 um, full height
     - Request and result buses to the SRAM pins
   * - Middle band
     - About 91 um high across the full width, at mid-height
     - Input register, hash unit, router, overflow store, resolver, learn
       engine
   * - Spine beside the band
     - About 25 um of the spine north and south of the band
     - The same logic as the band
   * - North end of the spine
     -
     - Learn port registers
   * - South end of the spine
     -
     - AHB slave, handshake, scan ports

Two SRAMs sit north and two south of the band in each column. Four SRAMs are
336 um high, which leaves 96 um of the 432 for the band and the spacing
around it, so the band runs from 170.4 to 261.4 um. Macros keep the N or FN orientation, because the kit's FinFET
devices must not be rotated. The SRAM pins all lie on one 84 um edge on M4,
and the SRAMs block M1 to M4, so the crossbar runs in the spine and any wire
over an SRAM uses M5 to M7.

The logic region is the band (86.4 um by 91 um) and 25 um of the 52.8 um wide
spine on each side of it, 10,507 um2 in all. The hash unit, router, overflow
store, resolver and learn engine hold most of the cell area, and the placed
five-class design fills the region to 52.2% (commit 057574f, floorplan
check), which leaves room for the B0 buffers. The rest of the spine carries
the buses to the SRAM pins at a low density.

The placer keeps the bank controllers at the edges of the band, 60 to 200 um
from their SRAMs, and the long wires run from their registers to the SRAM
pins. Bound beside its SRAM, each controller instead took the learn read-data
return and the write-done flag over the full distance, and placed setup fell
from +50 ps to -111 ps (bank 7's return needed 20 buffers). The controllers
are therefore left to the placer, and the request and result transport
stages of the pipeline lie between the controller registers and the SRAM
pins rather than along the spine.

Pins
~~~~

Header pins lie on the west edge and result pins on the east edge, both
within the band, since the SRAMs fill the rest of those edges. The table
takes the learn and test ports within the spine's width at the north and south
ends, which is the tightest case.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span, um
     - Pitch, um
   * - West
     - 196
     - 75
     - 0.38
   * - East
     - 42
     - 75
     - 1.8
   * - North
     - 228
     - 49.6
     - 0.22
   * - South
     - 138
     - 49.6
     - 0.36

The tightest edge, the north, needs a pin every 0.22 um, which is between
four and five tracks of M5 (48 nm pitch). The ports on each edge are listed
in "Connection-ID matcher integration notes", section Ports by edge.

Bank paths
~~~~~~~~~~

Each SRAM's address and control pins lie in the top 5 um of its pin edge, and
its read data in the bottom 37 um. The router sits at the centre of the band,
near (41.5, 207.5). The farthest address pins are those of the northernmost
SRAMs, near y = 412 um on the spine's face, so the far request path is about
205 um north and 25 um across, about 230 um. The farthest read data is that of
the southernmost SRAMs, near y = 0, and the resolver sits in the east half of
the band near (62, 207), so the far result path is about 207 um north and 45
um across, about 250 um. One transport stage covers each of them at SS, as
the budgets below show.

Stage budgets
~~~~~~~~~~~~~

A cycle is 889 ps, less 27 ps of setup uncertainty. A flop at SS gives its
output about 90 ps after the clock (RVT, 20 ps input transition, 3 fF load)
and needs about 40 ps of setup, which leaves 732 ps for logic and wire. The
5% OCV derate on the data path brings that to about 697 ps. The SRAM figures
come from the kit's typical-only view, derated by 10% (240 ps from clock to
read data, 55 ps setup), and are estimates. The SRAM clock pins arrive 35 to 75 ps
early (see Clocking).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Distance, um
     - Available for logic and wire, ps
   * - 1, 2
     - Key mask and CRC, an XOR of up to 160 bits for each CRC bit, then the
       offset select and bank add
     - Local
     - 697
   * - 3
     - Arbitration, grant and hold, request register
     - About 40
     - 697
   * - 4
     - Request transport to the far bank
     - 230
     - 697, or 3.0 ps per um
   * - 5
     - Bank register to SRAM address and control
     - Under 10
     - 889 - 27 - 75 - 90 - 55 = 642
   * - 6
     - SRAM read data to the compare register
     - Under 40
     - 889 - 27 + 35 - 240 - 40 = 617
   * - 7
     - Result transport from the far bank
     - 250
     - 697, or 2.8 ps per um
   * - 8
     - Result register at the resolver, entry result formed in place
     - Local
     - 697
   * - 9
     - Longest-hit select, result register
     - Local
     - 697

A repeated wire on the upper signal layers is expected to need well under 2.8
ps per um at SS, so neither transport path should need a second stage. The
placed timing of the far request and result paths at SS checks this and
decides whether either of the two spare cycles is spent.

Clocking
--------

The core clock ``clk`` enters at the west edge within the band, so that both
halves of the strip see the same tree depth. The fabric clock ``hclk`` enters
at the south edge and serves only the AHB slave and its side of the
handshake. The clocks are asynchronous, and every crossing goes through a
synchronizer wrapper or through data held steady by the request and
acknowledge handshake. Neither clock is divided inside the block.

The SRAM clock pins are given a planned early arrival against the registers
that launch into them. The SRAM needs 50 ps of hold in its typical view,
55 ps derated. At B0's 10 ps hold uncertainty a bank register at FF, with
about 45 ps from clock to output and a short wire, reaches the SRAM about
15 ps too early with a balanced clock, so the advance must be at least 15 ps
at FF. The read data paths gain the advance, and their hold is met by the
SRAM's 240 ps from clock to output.

The advance is built by keeping the SRAM clock pins on the balanced tree and
clocking the launch registers (each bank's address and control registers and
the shared learn write data) behind two SLVT clock buffers of their own. The
tree is built with a skew bound of 20 ps, so that the eight SRAM clock pins
arrive within about 10 ps of each other at FF. A delay made of cells grows
with the corner, by about 2.3 times from FF to SS, so an advance of 15 to 30
ps at FF comes to about 35 to 75 ps at SS. The budget of cycle 5 above is
taken at 75 ps, which leaves 642 ps for a path of under 10 um. The shared
learn write data travels about 200 um and is the tightest of these paths.

The routed five-class design (commit 057574f, layout run record at five
classes) has an advance of 18.5 to 28.4 ps at FF and 43.4 to 64.6 ps at SS.
Its SRAM input paths keep +140.6 ps of setup slack at SS, the worst being the
learn write data into bank 4, and +15.3 ps of hold slack at FF, so B0's extra
5 ps of hold uncertainty leaves them met without delay cells. The clock check
of the routed design holds the advance to at least 15 ps at FF and at most
75 ps at SS.

Clock gates are placed on the overflow store entries, the router slots and the
resolver table, each with its test enable on ``scan_en``. The clock
constraints by mode are given in "Connection-ID matcher integration notes",
section Constraints by mode.

Resets
------

Every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` is used only by the core domain's reset
synchronizer. ``hresetn`` is a synchronous input of the fabric domain, taken
directly by the AHB slave's flops, so that a transfer in the first cycle
after the fabric reset is taken. A synchronized copy would leave the slave's
address-phase flops in reset on that cycle while the master's address phase
completes.

After every core reset each bank controller writes zeros to all 256 rows, the
eight banks in parallel, and the overflow store is cleared. The header and
learn ports stay not ready through the clear, until the 261st cycle after the
core reset ends ("Connection-ID matcher interface", section Registers).
Without the clear, gate simulation's all-ones start would make every bucket
hold two valid entries. ``CTRL.TABLE_CLEAR`` runs the same clear without a
reset, after the block has drained.

The core domain sends the fabric side a ``CORE_DOWN`` status that its reset
sets and that clears only once the core has seen the handshake request low.
While it is set the fabric side answers core-domain accesses with ERROR and
the core performs no request, so a core reset shorter than an ``hclk`` period
can never make the AHB response disagree with the core's registers. The
write-data and snapshot holding registers have no reset. The observable
behavior of each reset is in "Connection-ID matcher interface", section
Resets.

Power
-----

The grid's upper straps run on M8 and M9, and these straps are the block's
supply pins. Signal routing uses M1 to M7. Static IR drop is held to 3% of
0.63 V on each rail, which is 18.9 mV on VDD and 18.9 mV on VSS, counted from
the block's straps.

Each SRAM is taken at 5 mW at full rate, 7.9 mA at 0.63 V, so the eight draw
63 mA. Against 18.9 mV that allows about 2.4 ohm from the straps to the M4
supply pins of an SRAM, taken alone. The SRAM figures rest on the typical-only view and are
estimates. The power of the logic is taken from the activity of the sustained
testbench run, which has not yet been run. The share of the chip's IR drop
budget that the block takes is given in "Connection-ID matcher integration
notes", section Power.

Test
----

The block has full scan with clock gating. Scan shift runs at 100 MHz, with
both clocks at 10 ns in the scan shift mode. The SRAMs are not on the chains.

The flops are estimated at about 7,000, of which the overflow store holds
1,024, the bank request registers about 1,500 and the router slots about 850.
At most 500 flops may share a chain, so at least 14 chains are needed in the
core domain. The block has 24 chains: 23 in the core domain, at about 300 flops
each, and one in the fabric domain, which holds about 150 flops. The core
count allows 60% more flops than estimated before any chain reaches 500.
Every chain stays within one clock domain, and the first stage of every
synchronizer is left off the chains. A chain of 500 flops shifts in 5 us.

Margins for B0
--------------

B0 raises the hold uncertainty from 5 ps to 10 ps and lowers the transition
limit from 120 ps to 90 ps. It is an ECO on A0's routed database with the
clock tree, SRAMs, pins and outline frozen, so A0 is built to keep it small.
A0's repair margins are set from B0's limits rather than A0's own.

.. list-table::
   :header-rows: 1

   * - Margin
     - Choice in A0
     - Measured on the routed A0 (5dbb015)
   * - Hold
     - Repair to 10 ps above A0's 5 ps uncertainty, so that B0's extra 5 ps
       leaves every endpoint at about +5 ps
     - +5.2 ps at FF by the flow's timing and +5.6 ps by sign-off, both from
       the input ``hdr_data[20]`` into ``u_input.header_mask[4]``. With 10
       ps of uncertainty no endpoint is negative at SS or FF, and the worst
       is +0.8 ps at FF
   * - Transition
     - Repair with a slew margin of 25%, which aims at 90 ps against A0's
       120 ps
     - 6 data nets over 90 ps and 13 between 85 and 90 ps, the worst 115.1
       ps (``net1982``, 61.7 um in the middle band)
   * - Setup at SS
     - At least +20 ps left for B0's buffers and resized cells
     - +23.0 ps by sign-off
   * - SRAM input hold
     - SRAM clock advance of at least 15 ps at FF (see Clocking)
     - +17.9 ps of hold at FF with 5 ps of uncertainty (``addr_in[1]`` of
       bank 7), so +12.9 ps in B0
   * - Instances changed
     - At most 5% of A0's standard cells
     - 3,454 of A0's 69,093 standard cells. B0's needs above take well
       under 100
   * - Hold buffer area
     - Under 8% of the standard-cell area
     - 770 um2 of A0's 9,631 um2. A0's own hold buffers take 104 um2, 1.08%
   * - Room for cells
     - A 1 um halo and a 4 um soft placement blockage beside each SRAM pin
       edge keep sites free there for delay cells
     - 288 to 321 um2 of the 420 um2 within 5 um of each SRAM pin edge are
       fill, and 233 to 344 um2 at the west, north and south pin edges

The figures of the last column come from the flow's final report, ``make
b0-needs``, the hold buffer check on A0's routed DEF and the recorded sign-off
run of A0, all on the build of commit 5dbb015. The SRAM input hold rests on
the SRAM's typical-only view and is an estimate.

The 1.2 GHz grade
-----------------

At five classes the matcher carries 0.485 headers per cycle, 545.6 Mpps at
1.125 GHz, which is short of the 562.5 Mpps of one port of minimum-size
short-header frames. The 1.2 GHz grade runs the released design at a core
clock of 833 ps, which gives about 582 Mpps. It is a derivative for the same
slot of the port lane, so it keeps the released RTL at five classes, the
outline of 86.4 by 432.0 um, the SRAM places and orientations, and every
pin's place, layer and order. It is laid out anew from synthesis as the level
``cid_matcher_1200``, with its own constraints and settings, while A0 and B0
build as released.

A new tape-out follows B0's reliability rules, so the grade has 10 ps of hold
uncertainty on every clock and mode and 90 ps of transition on data nets. The
other targets are those of A0.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz grade
   * - ``clk`` in ``func``
     - 833 ps, setup uncertainty 27 ps, hold 10 ps
   * - ``hclk`` in ``func``
     - 4.0 ns, setup uncertainty 120 ps, hold 10 ps
   * - Every clock in ``scan_shift``
     - 10 ns, setup uncertainty 120 ps, hold 10 ps
   * - Port budgets
     - Unchanged in ps (header 400, result 445, learn 355, AHB 2.0 ns),
       because the neighbours keep their own timing
   * - Clock crossings and the core reset
     - Bounded to one core period, 833 ps
   * - Latency
     - At most 11 cycles, 9.2 ns
   * - SRAM power for IR
     - 5 mW at 1.125 GHz scaled to 1.2 GHz, taken as 5.4 mW
   * - Throughput
     - The bench's headers per cycle times 1,200 at least 562.5 Mpps on the
       workload run, and at least 450 Mpps for one repeated window, which the
       conflict run carries at 539.9 Mpps (506.2 at the bench's 1,125 MHz,
       recorded run of the grade at commit 5dbb015)
   * - Outline
     - The released outline, 37,325 um2. The starting utilization of the
       grade's synthesized cells and SRAMs is at most 52%
   * - SLVT, layers, IR
     - As A0

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

A cycle of 833 ps less 27 ps of uncertainty, 90 ps from clock to output and
40 ps of setup leaves 676 ps, or about 642 ps after the 5% derate, for logic
and wire. In the released outline the far request transport is about 240 um
and the far result transport about 261 um, longer than the 230 and 250 um of
the first estimate. The released tree left 54 ps of skew, which is taken
against both transports.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Distance, um
     - Available for logic and wire at 833 ps, ps
   * - 1, 2
     - Key mask and CRC
     - Local
     - 642
   * - 3
     - Arbitration, grant and hold, request register
     - About 40
     - 642
   * - 4
     - Request transport to the far bank
     - 240
     - (676 - 54) x 0.95 = 591, or 2.5 ps per um
   * - 5
     - Bank register to SRAM address and control
     - Under 10
     - 833 - 27 - 75 - 90 - 55 = 586
   * - 6
     - SRAM read data to the compare register
     - Under 40
     - 833 - 27 + 35 - 240 - 40 = 561
   * - 7
     - Result transport from the far bank
     - 261
     - (676 - 54) x 0.95 = 591, or 2.3 ps per um
   * - 8, 9
     - Resolver entry and longest-hit select
     - Local
     - 642

The released A0 kept +48.9 ps of setup slack at 889 ps, so at 833 ps its
layout would miss by about 7 ps before the port paths, whose budgets stay in
ps, lose their share of the shorter cycle. Closure is taken first from
synthesis and placement at the new clock, then from the floorplan inside the
fixed outline, and only then from the RTL. No stage can be added, because a
header whose classes 0 and 4 share a bank meets the 11-cycle bound exactly.

The SRAM places fix the middle band at 170.4 to 261.4 um, so the band height
is not a lever. The floorplan's freedom lies in the logic region within the
spine, the placement of the learn registers and bank controllers, and the
clock tree. The released cells and SRAMs fill 50% of the outline, so a grade
whose synthesis adds area starts above 50%. Its growth is held to about 10%
of the released standard-cell area, 52% at the start, so that the slot stays
routable. The floorplan check reports the starting utilization and compares
the outline, the SRAM places and every pin with A0's routed DEF.

B0 of the 1.2 GHz grade
-----------------------

B0 of the 1.2 GHz grade is the grade's next base-layer tape-out, the level
``cid_matcher_1200_b0``. It recovers power and area at the grade's targets
and in the same slot, and is laid out anew from synthesis with the grade's
constraints and spare cell plan. Its RTL is the released RTL with two patches
applied to a copy, first A1's (``eco/a1/rtl.patch``) and then the SRAM clock
gates (``grade_b0/rtl.patch``). Its registers are therefore A1's, with
``STORE_PEAK`` at 0x058 and ``ID`` 0x4349_4402 as specified in
"Connection-ID matcher interface", section Registers. Every limit of the
grade holds. The stepping's own goals are at most 75.0 mW and at most
9,750 um2 of standard cells, with the power taken over the whole
``workload`` run as the grade's is.

SRAM clock gates
~~~~~~~~~~~~~~~~

In the grade every SRAM takes every edge of ``clk``, and its timing view
charges the same energy for an edge whether ``ce_in`` is high or not. In B0
of the grade each bank controller passes its SRAM's clock through the
project's clock gate wrapper (``u_bank[b].u_controller.u_sram_gate``), with
the bank's ``access_valid`` register as the enable and ``scan_en`` as the
test enable. ``access_valid`` also drives ``ce_in``. The wrapper latches its
enable while ``clk`` is low, so an edge reaches the SRAM exactly when
``ce_in`` is high at that edge.

.. list-table::
   :header-rows: 1

   * - Case
     - ``access_valid``
     - SRAM clock
   * - Probe, learn read or learn write
     - High in the cycle after the bank registers the request
     - One edge, at which the SRAM reads or writes
   * - No access
     - Low
     - Stopped
   * - Core reset asserted
     - Held low by the reset
     - Stopped from the second edge of the reset. An access registered in
       the cycle before the reset is still made on its first edge, as in the
       grade.
   * - Clear after a core reset
     - High for 256 cycles, because the reset sets ``clear_write``
     - 256 edges that write rows 0 to 255, the first on the second rising
       edge of ``clk`` at which the core reset is no longer asserted
   * - Clear after ``CTRL.TABLE_CLEAR``
     - High for 256 cycles once the block has drained
     - 256 edges that write rows 0 to 255
   * - Scan shift, ``scan_en`` high
     - Shifted with its chain
     - Every edge, as in the grade. ``ce_in`` and ``we_in`` follow the
       shifted access register, so the SRAM can be read or written.
   * - Capture, ``scan_en`` low
     - The value loaded by the last shift
     - One edge when that value is 1, none otherwise

While its clock is stopped the SRAM keeps the read data of its last access.
Two registers take that data: the two-entry compare, whose result register is
valid only after ``compare_valid``, and ``learn_read_data``, which loads only
with ``compare_learn_read``. Both flags are high only in the cycle that
follows an SRAM edge, when the read data is new, so the held data is never
used.

The project's SRAM model makes its read data unknown after an edge with
``ce_in`` low, so in simulation ``read_data`` of the grade goes unknown
between accesses while that of B0 of the grade holds, with the same results at
the ports.

The core reset, both clears and the first access after each reset are covered
by the testbench runs below. A monitor bound into every bank for those runs at
833 ps, on the RTL of commit 43c3db0, found an SRAM edge at exactly the cycles
in which ``access_valid`` or ``scan_en`` was high, 256 clear writes for every
clear, no edge within a reset after its first edge, no change of the read data
between edges, and ``compare_valid`` and ``compare_learn_read`` high only
after an SRAM edge. Scan shift and capture were seen in a short simulation of
one bank controller. Neither the monitor nor that simulation is kept in the
project.

Clock structure
~~~~~~~~~~~~~~~

In the grade the SRAM clock pins sit on the balanced tree and the registers
that launch into them (each bank's access register and the shared learn
write data) are clocked behind two SLVT clock buffers of their own, so that
the SRAM clock arrives at least 15 ps early at FF and at most 75 ps early at
SS (see Clocking). The gate lies in the SRAM branch alone, so its delay would
come out of that advance and leave the SRAM input hold short at FF. The gate
is therefore an x4 cell, chosen in the layout to drive its one SRAM pin
within the transition limit, because the tree builder leaves a net with a
single sink unbuffered. It is clocked from the tree one level above its leaf
buffer, which takes about one buffer's delay out of the SRAM branch and so
makes up for the gate's own. Gates that join one branch, up to three of
them some 60 um apart, get an x12 buffer of their own beside the branch's
buffer and fed from the same net, so that their clock pins stay within the
transition limit. A third buffer in the launch registers' branch
would do the same, but the learn write data registers also take the learn
port's data, and one more buffer puts them beyond the port registers' skew
bound of 5% of the period. The gate is LVT while the launch buffers are
SLVT, so its delay grows more from FF to SS and the advance at SS stays well
inside its bound. The stepping's clock check holds the advance to that range
and reports the slack of the gates' enables.

The enable is launched from the bank's access register on the later branch.
Its setup to the gate's latch has most of a cycle, and its hold is met
because the launch clock arrives after the gate's clock.

Verification of B0 of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is checked by the locked testbench with A1's bench patch, on copies
of the RTL and the testbench. ``make grade-b0-bench`` runs every testbench
run and A1's two ``store_peak`` runs at 833 ps and 889 ps, and at commit
43c3db0 all 14 passed at each period. ``make grade-b0-bench-selftest``
requires the ``lookup`` run to pass on the gated RTL at 833 ps and to fail
on two faults of the gate:

.. list-table::
   :header-rows: 1

   * - Fault
     - First error of the ``lookup`` run
   * - Enable of bank 3's gate tied low
     - A header returns a shorter hit than the model, because its longer
       class's entry was never written into bank 3
   * - Enable taken from a register of ``access_valid``, a cycle late
     - A learn response places an insert in the other bucket, because the
       learn read took stale read data

The 8k-entry derivative
-----------------------

The released table stores 4,096 entries in two-entry buckets, of which only
about 2,200 can be used, because an insert without relocation fails once both
of its buckets are full. The 8k-entry derivative, the level
``cid_matcher_8k``, replaces each bank's SRAM with the kit's
``fakeram7_256x256`` and stores four-entry buckets, 8,192 entries in the banks
and 16 in the overflow store. Everything else is taken from B0 of the grade:
five classes, the pipeline and its latency, A1's registers, the SRAM clock
gates, the spare cell plan and every limit of the 1.2 GHz grade. It is a new
base-layer tape-out in an outline of its own, laid out from synthesis in
``build/cid_matcher_8k``. ``make derivative-rtl`` applies three patches to a
copy of the released RTL, A1's, the SRAM clock gates' and
``derivative_8k/rtl.patch``. The released steppings build as before. What
is seen at its ports and registers is specified in "Connection-ID matcher
interface", section The 8k-entry derivative.

.. list-table::
   :header-rows: 1

   * - Item
     - B0 of the grade
     - 8k-entry derivative
   * - SRAM
     - ``fakeram_256x128``, 16.72 um by 84 um
     - ``fakeram7_256x256``, 33.25 um by 84 um
   * - Bucket
     - Two entries in a 128-bit row
     - Four entries in a 256-bit row, slot *s* in bits 64\ *s* + 63 to
       64\ *s*
   * - Entries, banks and overflow store
     - 4,096 and 16
     - 8,192 and 16
   * - Compare beside each SRAM
     - Two entries
     - Four entries, the lowest matching slot reported
   * - Learn read returned to the learn engine
     - The row, 128 bits
     - The row's valid bits and match flags and the first match's handle,
       26 bits
   * - Learn write bus
     - The row, 128 bits
     - The entry and a one-hot slot select, 68 bits (``WRITE_BITS``)
   * - Learn write at the bank
     - One access
     - A read and a write back in consecutive cycles
   * - ``ID``
     - 0x4349_4402
     - 0x4349_4403
   * - Outline
     - 86.4 um by 432.0 um
     - 108.864 um by 544.320 um
   * - Cells after synthesis (``make derivative-synth``)
     - 51,829
     - 50,859

Bank and learn path
~~~~~~~~~~~~~~~~~~~

At 256 bits a whole-row learn read and write would double the largest bus of
the block (the grade's 128-bit write data already took 3,475 added cells) and
add 1,024 flops for the returned rows. The derivative therefore does the
read-modify-write at the bank.

A learn read is a probe with the learn key. The router carries the key's
fingerprint and length to the bank with the row, and the bank registers,
together with its compare result, the row's four valid bits, its four match
flags and the handle of the lowest matching slot. The learn engine chooses
the place from the returns of both buckets. A stored key is the first match in the order
bucket A slots 0 to 3, bucket B slots 0 to 3, overflow store. A new key goes
into the lowest free slot of the bucket with fewer valid entries, bucket A on
a tie, and then into the overflow store. A delete writes the matching slot
with the key's entry and its valid bit clear, and its response carries the
handle that the bank returned.

A learn write carries the 64-bit entry and a one-hot slot select on the write
bus that all banks share. The bank executes it as two accesses. In its access
cycle it reads the row, and in the next cycle (``access_merge``) it writes the
row back with the selected slot taken from the bus and the other three slots
from the SRAM's own read data, through a select beside its pins
(``row_write``). The access register keeps its row through that cycle. A
clear still writes a zero row in one access, because the write bus is zero
outside a write's second cycle and ``access_merge`` is low during a clear. The
SRAM clock gate's enable is ``access_valid``, which is high in both cycles of
a write, and ``write_done`` follows the second cycle.

A busy bit sent back by the bank would reach the arbiter two cycles after the
grant that it has to block and would put the grant loop across the strip.
The router instead keeps a busy flop for each bank (``write_busy``), set by
its own grant of a learn write and cleared a cycle later, and grants no header
to that bank while it is set. The write data reaches the banks a cycle later
than in the released design, because the router's first data stage loads in
the cycle after the grant. The learn engine holds the data until the write is
done.

.. list-table:: A learn write granted in router cycle *t*
   :header-rows: 1

   * - Cycle
     - Router
     - Bank
   * - *t*
     - Grant to the learn write, ``write_busy`` set at the end of the cycle
     - Earlier accesses
   * - *t* + 1
     - No header granted to the bank, first data stage loads
     - Request registered in the access register
   * - *t* + 2
     - Header grants to the bank resume
     - SRAM reads the row
   * - *t* + 3
     - Write data on the bus
     - SRAM writes the row back (``access_merge``)
   * - *t* + 4
     -
     - ``write_done``

A probe granted in *t* - 1 or earlier reads the old row, and any probe granted
from *t* + 2 on reads the new row. The grant in *t* goes to the learn write
and the grant in *t* + 1 is blocked, so every probe sees either the whole old
row or the whole new row, and the three slots that the write does not select
are never disturbed. The learn engine is still the only writer and has one
operation open at a time, so no other write can change the row between the
learn read and the write's own read. Two writes to one bank come from two
operations, and the second operation reads its buckets only after the first
has been answered. A cycle in which a probe waits for the write's second cycle
counts in ``CONFLICT_COUNT``.

Capacity of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The capacity model takes the bucket size as a parameter and fills the table
by the insert rule above until the first ``FULL``, over 1,000 seeds. Figures
are entries stored at that point, out of 8,208 (``model/results.rst`` at
commit 9cdd055).

.. list-table::
   :header-rows: 1

   * - Keys
     - Two entries, median
     - Four entries, median
     - 5th percentile
     - Lowest
   * - One class, 8 bytes
     - 2,220
     - 6,009
     - 5,859
     - 5,767
   * - Four classes, 4, 8, 14 and 20 bytes
     - 2,220
     - 6,012
     - 5,864
     - 5,703
   * - Five classes, 4, 8, 12, 16 and 20 bytes
     - 2,218
     - 6,010
     - 5,853
     - 5,663

The usable capacity at five classes is therefore about 6,000 entries, 73% of
the storage and 2.7 times that of the released table. Filling beyond about
80% would need relocation, which the insert rule does not have. The
testbench's fill run inserts random keys of the five classes until the first
``FULL`` and must store at least the model's lowest figure, 5,663 entries.

Learn share and rate
~~~~~~~~~~~~~~~~~~~~

An insert that writes a bucket takes four bank cycles, two reads and the
write's read and write, against three in the released design. The router
model runs the learn engine back to back at five classes with the pipeline
as built (``model/results.rst`` at commit 9cdd055). Rates are in headers per
cycle with Mpps at 1.2 GHz in parentheses.

.. list-table::
   :header-rows: 1

   * - Learn
     - Learn share of bank cycles
     - Random flows
     - Worst single flow
   * - Two-entry buckets, as released
     - 1.93%
     - 0.486 (583)
     - 0.480 (576)
   * - Four-entry buckets, the released mix
     - 2.49%
     - 0.473 (567)
     - 0.463 (556)
   * - Four-entry buckets, every operation writes
     - 2.63%
     - 0.469 (563)
     - 0.459 (550)

Learn stays well under the 5% of bank cycles that the specification allows.
The goal of 562.5 Mpps applies to the sustained workload of random windows,
which the model carries at 567 Mpps. The write's second cycle costs more than
its share suggests, because a probe that loses its bank to the write's read
also loses the next cycle, and at five classes the bank that classes 0 and 4
share already holds two probes of every header. The worst single flow
therefore falls to 556 Mpps, under 562.5 Mpps but above the 450 Mpps that the
specification accepts at five classes. The derivative's recorded sign-off
run (commit 180b1be) measures 535.2 Mpps on the sustained workload at the
bench's 1,125 MHz, which is 570.88 Mpps at 1.2 GHz, with learn at 2.34% of
bank cycles.

Timing of the derivative at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages and the clock structure are those of B0 of the grade. Three paths
change, and their budgets at SS are estimates until placed timing.

.. list-table::
   :header-rows: 1

   * - Path
     - Change
     - Budget at SS
   * - SRAM read data to the compare register
     - One more level in the handle select and twice the load on the key
       register, about 20 ps
     - The grade kept +70.8 ps after routing
   * - SRAM read data through ``row_write`` to the same SRAM's write data
     - New, one select and about 40 um of wire along the pin edge, launched
       and captured by the same gated clock
     - 833 - 27 - 240 - 55 = 511 ps
   * - Request and result transports
     - About 300 um to the far banks
     - (676 - 54) x 0.95 = 591 ps, about 2.0 ps per um. The grade's
       transports keep more than 460 ps of slack

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative cannot enter the released slot of 86.4 um by 432 um. Its SRAMs
alone would take 60% of it, and two columns of 33.25 um would leave a spine of
20 um. It goes into a chip whose port lane is sized to the block, and its
outline follows the specification's floorplan rules: an aspect ratio of 5:1
and a starting utilization of 50% for the synthesized cells, the spare groups
and the SRAMs. The floorplan script derives it from the synthesized area:

    (7,158.8 + 130 + 22,344) / 0.5 = 59,266 um2.

Here 7,158.8 um2 are the 50,859 synthesized cells, 130 um2 the reserve for 51
spare groups of about 2.5 um2 that are placed later, and 22,344 um2 the eight
SRAMs. The width is the square root of 59,266 / 5, 108.864 um on the site
grid, and the height five times that, 544.320 um or 2,016 rows. The outline is
59,257 um2, and the synthesized cells and SRAMs fill 49.8% of it. The figures
of this section are those of the floorplan script on the synthesized netlist
and stay provisional until the recorded sign-off run, from which the outline
is held as a goal on ``die_area_um2``.

.. list-table::
   :header-rows: 1

   * - Banks
     - Columns and orientations
     - x, um
     - Lower edge y, um
   * - 0 and 4
     - West FN and east N
     - 0 to 33.25 and 75.60 to 108.85
     - 460.08
   * - 1 and 5
     - West FN and east N
     - 0 to 33.25 and 75.60 to 108.85
     - 373.68
   * - 2 and 6
     - West FN and east N
     - 0 to 33.25 and 75.60 to 108.85
     - 86.40
   * - 3 and 7
     - West FN and east N
     - 0 to 33.25 and 75.60 to 108.85
     - 0

Two SRAMs sit north and two south of the middle band in each column, with
their pins facing the spine. The band
is 203.3 um high between the SRAM edges (170.40 to 373.68 um) and holds the
input register, hash unit, router, overflow store, resolver and learn engine.
The spine is 42.35 um wide between the pin edges (33.25 to 75.60 um), against
53 um in the grade. Beside each SRAM it holds the access register, the four
compares and the 256-bit write select, and 512 data pins escape into it from
each side. Pins are placed as on the base: ``clk``, ``rst_n`` and the header on
the west edge and the result on the east edge, both within the band, the learn
ports on the north edge and the AHB, ``hclk``, ``hresetn`` and test ports on
the south edge, both within the spine. The north edge is the tightest, 228
pins within about 38 um, a pin every 0.17 um.

The columns touch the core edges, so the spine cannot be widened. Its vertical
routing demand at each SRAM row was estimated before placement by ``make
derivative-spine-demand`` (commit 21f903c), on the power grid's database:

.. list-table::
   :header-rows: 1

   * - SRAM row
     - Bank nets
     - Learn port nets
     - Other nets
     - Select wires
     - Demand
     - Free M5 and M7 tracks
     - Share
   * - Outer north
     - 0
     - 223
     - 0
     - 512
     - 735
     - 1,401
     - 52%
   * - Inner north
     - 89
     - 203
     - 256
     - 512
     - 1,060
     - 1,401
     - 76%
   * - Inner south
     - 89
     - 0
     - 323
     - 512
     - 924
     - 1,401
     - 66%
   * - Outer south
     - 0
     - 0
     - 0
     - 512
     - 512
     - 1,401
     - 37%

The select wires are the read-to-write wires of the two facing SRAMs, and the
other nets include the write bus. The spine's 1,127 free M3 tracks are not counted
in the share. The through buses therefore stay in the spine and nothing is routed
over the SRAM columns, and global routing of the current layout shows no
overflow at the SRAM rows (the derivative's run record).

The grid's straps run on M8 and M9 with the SRAMs' own grid, as on the base.
For IR drop each SRAM is taken at 10.8 mW: 5 mW for the 256x128 macro at
1.125 GHz, doubled because the 256x256 macro reads and writes twice the bits,
and scaled to 1.2 GHz. The eight draw about 137 mA at 0.63 V against 18.9 mV
on each rail. The kit's views of the two SRAMs are typical only and have the
same timing and clock pin energy, and every power, IR and SRAM timing figure
of the derivative is an estimate.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes the bucket size (``Matcher(ways=4)``), and its
self-check covers two- and four-entry buckets. ``make derivative-bench`` runs
the locked testbench with A1's bench patch and a patch for four-entry buckets
at 833 ps and 889 ps. Beside every run of the base it covers an insert into
each slot, an update and a delete in each slot, a probe of a row in both
cycles of its write, writes to one bank back to back, the sustained workload
and the fill run against 5,663 entries. ``make derivative-bench-selftest``
requires the bench to fail on three faults of the bank and router:

.. list-table::
   :header-rows: 1

   * - Fault
     - What the bench must see
   * - Slot select off by one
     - An insert lands in another slot than the one it reports, or
       overwrites a stored entry
   * - The write's read skipped
     - The other three slots of the row are lost or corrupted
   * - ``write_busy`` ignored
     - A probe granted in the cycle after a learn write's grant is lost at
       the bank

The bench runs, their self-test, the derivative's own checks and its
recorded sign-off run (``SIGNOFF PASS``, commit 180b1be) are described in the
run record of the derivative. The timing figures above are the plan's
estimates; the measured ones are in that record.

Verification
------------

The testbench is self-checking and written from "Connection-ID matcher
interface" against the reference model. Its runs are selected with
``+test=``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``lookup``
     - Longest hit, equal lengths, miss, headers with no class probed, each
       class alone, ``CONFLICT_COUNT`` equal to the headers whose classes 0
       and 4 share a bank
   * - ``learn``
     - Insert, update, delete, refused requests, update-then-probe,
       delete-then-probe, insert into a freed entry, visibility after the
       response, one key as class 0 and class 4 entries in one bucket pair
       on every bank
   * - ``fill``
     - Fill from reset with keys of all five classes until ``FULL``, at least
       1,978 entries stored, overflow store spill, from all-ones and random
       SRAM contents
   * - ``conflict``
     - Bank conflicts between headers and with learn, one-flow bursts of all
       classes and of classes 0 and 4 alone at the required rate, inserts
       into the banks that a burst keeps busy within 24 cycles and the burst's
       rate beside them
   * - ``backpressure``
     - ``res_ready`` and ``lrsp_ready`` held low, order and no loss
   * - ``config``
     - ``CLASS`` writes with headers in flight, table clear
   * - ``core_reset``
     - Core reset in mid-traffic, short core resets during AHB transfers,
       first transfer after ready rises
   * - ``fabric_reset``
     - Fabric reset in mid-traffic, transfer in the first cycle after it
   * - ``ahb``
     - Registers, ERROR responses, counters
   * - ``random``
     - Random headers, learn operations and stalls against the model
   * - ``workload``
     - Sustained traffic with learn back to back (at least 1.5% and under 5%
       of bank cycles) at the required rate, which follows ``CLASSES``,
       prints ``FIGURE mpps`` and gives the activity for power

Every run asserts the latency bound on each header that, like every older
header in flight, meets no probe of another header and no learn access at the
banks. The
required rate is 562.5 Mpps at three or four classes and 450 Mpps at five, so
the bench holds the rate itself as well as the sign-off's goal.
``tests/bench_selftest.sh`` requires the bench to fail when the rate is
raised to 562.5 Mpps (``+min_mpps``) or the latency bound lowered to 10
cycles (``+max_latency``), which the bench allows in that direction only.

The model runs are ``model/router_model.py`` for the router rates and
``model/capacity.py`` for the usable capacity, both run by
``model/run_model.py``, and every model figure in this document comes from
that run. No testbench run, synthesis or layout had been made when this plan
was written, so the cell counts, areas, flop counts and timing budgets above
are estimates.
