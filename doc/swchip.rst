.. ------------------------------------------------------------------
.. swchip.rst  Datasheet of the swchip test chip
.. ------------------------------------------------------------------

======
swchip
======

1 Design
========

swchip is a packet switch written to exercise the clock trunk. Each ingress
lane enters a header parser, which numbers the packet within its flow from
two SRAM tables and writes it into a packet buffer. Each buffer serves half of
the parsers, stores the payload in eight SRAM banks and drives one egress
lane. The output scheduler keeps a descriptor queue for every stored packet
and decides which packet each buffer sends next. The scheduler runs on a
divided clock in functional mode.

The partitions are listed below. Arrangement A has four parsers and
arrangement B six, and both have two buffers and one scheduler.

============ ========= ========= ======= ============================ ========
Kind         Copies A  Copies B  Planned SRAMs                        Clock
                                 cells
============ ========= ========= ======= ============================ ========
hdr_parser   4         6         12,000  2 fakeram7_256x32 (tables)   clk
pkt_buffer   2         2         16,000  8 fakeram7_256x32 (banks)    clk
out_sched    1         1         14,000  4 fakeram7_64x21 (queues)    clk_div2
============ ========= ========= ======= ============================ ========

Planned cells are counted in the final placed netlist of the partition, with
its buffers and without taps, end caps and fill. The reduced chip's tables
and banks are fakeram7_64x21 macros (section 9). Parsers 0 to N/2-1 feed
buffer 0 and the rest feed buffer 1, where N is the number of parsers.

The top-level instances are named as follows, because the flow and the
configuration of cuamba-cts refer to them.

=========================== ================== ===================================
Instance                    Module             Function
=========================== ================== ===================================
u_rootmux                   swchip_clkmux      Root clock mux, output net clk_root
u_div                       swchip_clkdiv2     Divide-by-two register, clk_div2
u_bypass                    swchip_clkmux      Scheduler clock mux (A func, B test)
u_root_rstsync              swchip_rstsync     Reset synchronizer of clk's domain
u_sched_rstsync             swchip_rstsync     Reset synchronizer of the scheduler
g_parser[i].u_parser        hdr_parser         Parser of ingress lane i
g_buffer[b].u_buffer        pkt_buffer         Buffer of egress lane b
u_sched                     out_sched          Output scheduler
=========================== ================== ===================================

2 Clocks and modes
==================

The root mux selects clk in functional mode and test_clk in test mode, and
its output net clk_root is the trunk root. The divider u_div is clocked by
clk_root and makes clk_div2. The bypass mux feeds the scheduler with clk_div2
in functional mode and with clk_root in test mode. The modes are listed below.

====== ========= =========== =================== ====================== ==========
Mode   test_mode Root clock  Scheduler clock     Period                 Skew bound
====== ========= =========== =================== ====================== ==========
func   0         clk         clk_div2            T, and 2T for clk_div2 0.03 T
test   1         test_clk    test_clk (bypass)   2T                     0.03 T
====== ========= =========== =================== ====================== ==========

The clock muxes and the divider are instances of their own small modules, so
that the flow can map each to one kit cell and find it by name. test_mode
must only change while both resets are asserted.

3 Ports
=======

3.1 swchip
----------

The top-level ports are listed below. N is the number of parsers and DATA_W
the word width of the variant (section 9).

=========== ===== ============ ================================================
Port        Dir   Width        Function
=========== ===== ============ ================================================
clk         in    1            Functional clock, period T
test_clk    in    1            Test clock, period 2T
test_mode   in    1            Selects test_clk at both muxes
rst_n       in    1            Reset of clk's domain, asserted low
sched_rst_n in    1            Reset of the scheduler's domain, asserted low
in_valid    in    N            Ingress word valid
in_ready    out   N            Ingress word accepted when valid is high
in_data     in    N x DATA_W   Ingress word
in_sop      in    N            First word of a packet
in_eop      in    N            Last word of a packet
out_valid   out   2            Egress word valid
out_ready   in    2            Egress word accepted when valid is high
out_data    out   2 x DATA_W   Egress word
out_sop     out   2            First word of a packet (descriptor word)
out_eop     out   2            Last word of a packet
=========== ===== ============ ================================================

Every lane is clocked by clk_root. A word is transferred on a rising edge
where valid and ready are both high, and a source holds its word until then.

3.2 hdr_parser
--------------

The parser's ports are listed below. Every partition has exactly one clock
port clk and one synchronous reset port rst_n, driven by the top's
synchronizers.

=========== ===== ========== ==================================================
Port        Dir   Width      Function
=========== ===== ========== ==================================================
clk         in    1          clk_root
rst_n       in    1          Reset of clk's domain
in_valid    in    1          Ingress lane
in_ready    out   1          Registered, and low while the parser is in
                             reset (section 8)
in_data     in    DATA_W
in_sop      in    1
in_eop      in    1
pb_valid    out   1          Beat to the buffer, from a register
pb_ready    in    1          From a register in the buffer
pb_data     out   DATA_W     Packet word, unchanged
pb_last     out   1          Last beat of the packet
pb_error    out   1          Packet to be dropped (length check)
pb_desc     out   DESC_W     Flow, sequence number and word count, on pb_last
pb_tag      out   TAG_W      Check tag, through the descriptor check stage
=========== ===== ========== ==================================================

3.3 pkt_buffer
--------------

The buffer's ports are listed below. M is the number of parsers per buffer
(NUM_INPUTS, 2 in arrangement A and 3 in B).

=============== ===== ============ ============================================
Port            Dir   Width        Function
=============== ===== ============ ============================================
clk             in    1            clk_root
rst_n           in    1            Reset of clk's domain
sched_phase     in    1            Phase of the scheduler clock (section 6)
pb_*            in    M x ...      Parser ports, as in section 3.2
pb_ready        out   M            Registered, high only while the link is up
status_up       out   1            Buffer is not flushing
status_enqueue  out   1            A packet was stored (one status pulse)
status_ring     out   RING_W       Ring of the stored packet
status_length   out   LEN_W        Words of the stored packet less one
status_tag      out   TAG_W        Check tag, through the report stage
status_credit   out   1            A granted packet has been sent (one pulse)
grant_state     in    2            Scheduler link state (section 8)
grant_valid     in    1            Send one packet (one grant)
grant_ring      in    RING_W       Ring to send from
grant_length    in    LEN_W        Words of that packet less one
grant_tag       in    TAG_W        Check tag for the egress descriptor word
out_*           -     -            Egress lane, as in section 3.1
=============== ===== ============ ============================================

3.4 out_sched
-------------

The scheduler's ports are listed below. Each is two wide, one for each
buffer, and carries the buffer's status and grant signals of section 3.3.

=============== ===== ============ ============================================
Port            Dir   Width        Function
=============== ===== ============ ============================================
clk             in    1            clk_div2 in func, clk_root in test
rst_n           in    1            Reset of the scheduler's domain
status_*        in    2 x ...      Status from each buffer
grant_*         out   2 x ...      Grants to each buffer, grant_tag through
                                   the grant stage
=============== ===== ============ ============================================

4 Packets
=========

A packet has 1 to MAX_WORDS words (2^LEN_W). Its first word is the header, whose low bits are
read by the chip as follows. The other bits of the header and every later word
are carried through unchanged.

============================ ==================================================
Header bits                  Field
============================ ==================================================
FLOW_W-1 to 0                Flow. Its top CLASS_W bits are the class
FLOW_W+LEN_W-1 to FLOW_W     Number of words in the packet less one
============================ ==================================================

An egress packet is one descriptor word followed by every word of the ingress
packet. The descriptor word is laid out as follows, and its higher bits are
zero.

============================ ==================================================
Descriptor word bits         Field
============================ ==================================================
FLOW_W-1 to 0                Flow
next SEQ_W bits              Sequence number of the packet within its flow
next COUNT_W bits            Words declared by earlier packets of the flow
next TAG_W bits              Check tag (section 7)
============================ ==================================================

Sequence numbers and word counts are kept per parser and flow, and count
every accepted header, including those of packets that are dropped later.
Both start at zero after a reset of clk's domain and wrap at their width.

A word that arrives outside a packet without in_sop is discarded, and in_sop
on a later word of a packet is ignored.

A packet whose word count differs from its header, or which is longer than
MAX_WORDS words, is dropped in the buffer. Words past the last that a packet
may have are discarded in the parser, so such a packet cannot fill a ring. Packets of one flow leave in the
order in which they entered. Packets of different flows and parsers are not
ordered.

5 Operation
===========

5.1 Parser
----------

Ingress words enter a FIFO of PARSER_FIFO_DEPTH words. When a header reaches
the head of the FIFO, the parser reads both tables at the flow's address,
registers the read data in the next cycle and writes the incremented sequence
number and word count back one cycle later. A header is handled in five
cycles, so a parser starts at most one packet every five cycles, and the last word of a packet waits until its table results
are ready. After a reset the parser writes zero to the 2^FLOW_W table entries
that flows can use, one a cycle, and holds in_ready low until it has done so.
A parser accepts PARSER_FIFO_DEPTH + 1 words ahead of a stall at its buffer
port, in the FIFO and its beat register (section 5.4).

In arrangement B the parser's FIFO writes the free entry under its write
pointer in every cycle in which it is not full, as the buffer's input FIFOs
of B do (PARSER_FREE_WRITE), so in_valid moves only the pointers and
reaches no entry register. This changes nothing at the ports.

The parser of the netlist drop (SWCHIP_PARSER_DROP, section 9) differs from
B's parser only in its ingress FIFO, which holds 20 words in the full chip
and 12 in the reduced one instead of 16 and 8. Its latencies are those of
B's parser.

5.2 Buffer
----------

The banks form one memory of BANK_ROWS rows by 8 x BANK_BITS bits, and a row
holds two words. The rows are split evenly into one ring for each parser and class.
A packet takes one row for its descriptor and one row for every two words.
Its descriptor row is allocated at its first word, and each later row as its
words arrive. The descriptor row is written with its last word. The packet is then committed and
reported to the scheduler. A dropped packet is never committed and its rows
are reused. Each ring must hold a longest packet (MAX_WORDS/2 + 1 rows) plus
one spare.

One bank access is made each cycle. An egress read has priority, and writes
from the inputs are served in turn. A grant names a ring, and the packet at
the head of that ring is read out, descriptor row first. A grant FIFO of two
entries holds grants until the egress lane is free.

Arrangement B adds three register stages to the buffer, because the select
among three inputs missed the banks' write data by 161 ps at the slow corner
(run B1, section 12). The bank port's inputs (ce, we, address and write row)
are registered, so a granted write is made in the bank one cycle later, and
a read returns its row one cycle later than in A. The egress engine
therefore stays two cycles in READ, and the second cycle repeats the read at
the same address. A row read thus holds the bank port for two cycles, and
the inputs' writes wait during both. The egress word is loaded into a
register, in LOAD with the descriptor word or the first word of a row, and
with the row's second word when the first is taken, so out_data comes from a
register rather than through the word select. The input FIFOs write the beat
into the free entry under the write pointer in every cycle in which they are
not full, and push only moves the pointers. This takes the push enable off
the entry registers and changes nothing at the ports.

Each input of B also registers every accepted beat (pb_data, pb_last,
pb_error, pb_desc and pb_tag) at the port and pushes it into its FIFO one
cycle later, so the port's paths end at one register a bit and not at every
FIFO entry. The FIFO counts a beat one cycle after it is accepted, so
pb_ready can fall one cycle later than in A. It holds BUFFER_FIFO_DEPTH + 1
beats and lowers pb_ready at BUFFER_FIFO_DEPTH, and the extra entry takes
the beat in flight. A beat reaches the banks one cycle later than in A.

The egress timing of both arrangements is listed below, with out_ready
held high and a grant waiting. Cycles are clk_root cycles, and n is the
number of words of the packet.

=============================================== ==================== ====================
Figure                                          A                    B
=============================================== ==================== ====================
Cycles in READ for each row                     1                    2
First out_valid, cycles after the dequeue       3                    4
Cycles with out_valid low before each later row 2                    3
Cycles with out_valid low between two packets   3                    4
Cycles for a packet of n words                  n + 2 ceil(n/2) + 4  n + 3 ceil(n/2) + 5
Cycles for a full-chip packet of 32 words       68                   85
=============================================== ==================== ====================

A packet of n words leaves as n + 1 words with its descriptor word, so the
longest full-chip packet takes 33 words in 68 cycles in A and 85 in B.

In func mode a lane keeps a grant waiting only for packets of at least 4
words (A) or 3 (B), because two credits must come back through the
scheduler first. Between shorter ones out_valid can stay low for up to 7
cycles.

5.3 Scheduler
-------------

The scheduler keeps one descriptor queue (length and tag) for each ring of
each buffer. The two memories of a buffer hold the queues of even and odd
classes, split evenly by address. The first HEAD_DEPTH descriptors of every
queue are kept in registers, and the memory is refilled from in the
background. A report goes straight to the registers while its queue has
nothing in memory, which keeps the queue in order.

Classes are served in strict priority, the class of the largest value first.
The queues of one class are served by deficit round robin with a quantum of
MAX_WORDS words, a packet costing its data words. A buffer is granted only
while it has a credit. Each buffer has two credits whenever its link is not
UP, and the status_credit pulses return those that its grants take. A queue memory never
overflows, because a queue's depth plus HEAD_DEPTH is at least the number of
packets that its ring can hold.

The ring and queue sizes are listed below.

================= ========= ========= ============ ============
Figure            Full A    Full B    Reduced A    Reduced B
================= ========= ========= ============ ============
Rings per buffer  8         12        4            6
Rows per ring     32        21        16           10
Queue depth       16        10        32           21
Head registers    5         5         1            1
================= ========= ========= ============ ============

5.4 Words held ahead of a stall
-------------------------------

A packet's rows are freed only when its last word has left at the egress,
so with out_ready held low nothing leaves a ring. A lane that then sends
two-word packets of one class accepts PARSER_FIFO_DEPTH + BUFFER_FIFO_DEPTH
+ R words before in_ready stays low, R being the rows per ring (section
5.3):

- the parser holds PARSER_FIFO_DEPTH + 1 words, in its FIFO and its beat
  register (section 5.1);
- the buffer's input FIFO holds BUFFER_FIFO_DEPTH beats, in B as in A, since
  B's extra entry is empty once no beat is in flight;
- the ring keeps one row free and holds R - 1 words. A two-word packet takes
  a descriptor row and one data row. Where one row is left, the buffer
  allocates it as the next packet's descriptor row and keeps that packet's
  first word for the data row that it cannot yet write.

The figures of each build are listed below; every lane of a build gives
the same. Other packet lengths give other shares of the ring, since a row
holds two words of one packet.

==================== ====== ====== ====== ======= ======= =======
Words                Full A Full B Full B Reduced Reduced Reduced
                                   drop   A       B       B drop
==================== ====== ====== ====== ======= ======= =======
In the parser        17     17     21     9       9       13
In the input FIFO    5      5      5      2       2       2
In the ring          31     20     20     15      9       9
Accepted by the lane 53     42     46     26      20      24
==================== ====== ====== ====== ======= ======= =======

6 Scheduler phase
=================

In functional mode the buffers run on clk and the scheduler on clk_div2, so a
grant held for one clk_div2 cycle spans two clk edges, and a one-cycle pulse
from a buffer could fall between two scheduler edges. The top therefore sends
each buffer sched_phase, which is test_mode OR clk_div2. The buffer registers
it as phase, which is high in the cycle that ends on a clk edge coinciding
with an active edge of clk_div2. In test mode phase stays high, because both
sides run on one clock.

The buffer captures the grant signals only on the edge that ends a phase
cycle, and acts on a captured grant in the cycle after, so each grant is taken
exactly once. It launches its status register (status_up, the enqueue and
credit pulses and their fields) only on the clk edge before such an edge, and
holds it for two clk cycles, so the scheduler samples every pulse exactly
once. In test mode both happen on every edge.

Timing follows from this. A path from a buffer to the scheduler is launched
half a scheduler cycle before its capture edge and has one period T. A path
from the scheduler to a buffer is captured on the coinciding edge two clk
periods after its launch, so a setup multicycle of 2 clk periods (hold 1) is
valid for it, and func.sdc declares it from clk_div2 to clk. The testbench
checks on every clk edge at which a buffer loads a grant in func mode that
clk_div2 rises at the same time, apart from edges at which the root reset
holds the divider. A grant loaded there is cleared with the buffer at the
next edge (section 8.3). Zero-delay simulation of func mode sees the
same capture edges.

7 Interface stages
==================

The interfaces between partitions are not registered at the ports. Each path
runs from a register in the sending partition, through a stage in that
partition, across a stage in the top-level wiring, into a register of the
receiving partition. The stages are on the check tag, which every packet
carries from its parser to its egress descriptor word, so their result is seen
at the egress lanes. A partition stage applies a number of mixing rounds,
each one TAG_W-bit adder, x + rotl(x, 3), XOR a constant of the round. The
top-level stage applies IFACE_DEPTH steps, each x XOR (rotl(x, 1) AND NOT
rotl(x, 2)), XOR a constant of the step, which is about two gate levels.
IFACE_TAIL light steps may follow, each x XOR (x shifted left by one bit),
XOR a constant of the step, one XOR level. A round takes about 400 ps at
the slow corner. A step took about 95 ps in synthesis against ideal inputs
(6 steps of the full variant, 565 ps), but after placement and the stock
repair one step changed the worst routed path by 10 to 196 ps (section
11.2). Every stage restarts its count at zero. The constant of round r is
the low TAG_W bits of 0x9E37 XOR (r x 0x3C6B), that of step s those of
0x5A3C XOR (s x 0x2F1B), and that of light step s those of 0xC3A5 XOR
(s x 0x1D2F), each product taken to 16 bits. The parser seeds the tag with
the XOR of its descriptor's TAG_W-bit pieces, cut from bit 0 of the layout
of section 4, with the last piece padded with zeros.

The stages are listed below. The top-level stage can be changed without
hardening the partitions again.

================== ============== =================== ================= ==============
Path               Launch         Partition stage     Top stage         Capture
================== ============== =================== ================= ==============
parser to buffer   out_tag_q      CHECK_ROUNDS        IFACE_DEPTH       input FIFO
                                  (u_check)           (u_parser_stage)
buffer to          status_q       REPORT_ROUNDS       IFACE_DEPTH       entry_q
scheduler                         (u_report)          (u_status_stage)
scheduler to       grant_entry_q  GRANT_ROUNDS        IFACE_DEPTH       grant_q
buffer                            (u_grant)           (u_grant_stage)
================== ============== =================== ================= ==============

The partition parameters CHECK_ROUNDS, REPORT_ROUNDS and GRANT_ROUNDS default
to CHECK_DEPTH, REPORT_DEPTH and GRANT_DEPTH of package swchip_pkg, which are
fixed at one round. This keeps a real stage on the sending side and lets the
partitions close on their own logic. The top parameter IFACE_DEPTH defaults to
IFACE_STEPS of package swchip_iface_pkg (rtl/swchip_iface.sv), which the
define SWCHIP_IFACE_DEPTH overrides for a depth trial (section 11.2), and
IFACE_TAIL to 0, which SWCHIP_IFACE_TAIL overrides (make variable
IFACE_TAIL). The
other inter-partition signals (valid, ready, data, descriptor and link
states) start at a register and pass only the receiver's handshake logic.

8 Reset
=======

8.1 Domains
-----------

Each clock domain has its own reset input and a two-register synchronizer at
the top, which asserts at once and releases on the domain's clock. The
partitions use the synchronized reset as a synchronous reset. in_ready,
pb_ready, pb_valid, out_valid and grant_valid are also gated by it, so no port
accepts or offers a transfer while the logic behind it is in reset. In
arrangement B each partition first registers the synchronized reset on its
own clock (section 8.3). A reset input may be pulsed for any time, also
between two clock edges, because its synchronizer asserts at once and holds
the reset for at least two edges.

The gating gives setup paths from the root reset register through a parser's
pb outputs or a buffer's pb_ready into the other partition, about 1.5 ns long
at the slow corner, which no period near T can meet. They need no
single-cycle setup, and func.sdc excludes them for captures on clk. At the
release edge the gated outputs are low on both sides of the edge, because the
registers behind them were held in reset. The testbench checks at every
release that no parser-to-buffer signal changes. At assertion every parser
and buffer takes the same reset at the same edge, so the receiving side
discards what it samples. Hold and the reset paths into each partition's own
registers stay timed.

A reset of clk's domain resets the parsers, the buffers and the divider, and
holds clk_div2 low until it ends. It discards every packet in the parsers and
buffers. A packet being sent on an egress lane stops without out_eop, and
any word on offer is withdrawn. The receiver drops the packet when out_sop
starts the next one. The flow tables are
cleared (section 5.1). The scheduler is not reset, but it sees status_up low
once its clock runs again and clears its queues.

A reset of the scheduler's domain clears the scheduler's queues and sets the
credits to two.
The buffers then flush. Every packet stored in a buffer is discarded, and so
is a packet partly received from a parser, whose remaining words are dropped
as they arrive. A packet being sent on an egress lane stops as above. Packets
still in the parsers are kept, and the parsers wait for pb_ready.

A packet whose first word enters a parser within W clk_root edges after
sched_rst_n falls can reach its buffer before pb_ready falls, and the flush
then discards it. A packet entering at a later edge is kept. W is listed
below. It is RESET_STAGES in test mode, and in func mode twice
RESET_STAGES plus the edge at which clk_div2 first rises after the fall.

====== ================================ ======== ========
Mode   First scheduler edge             A        B
====== ================================ ======== ========
func   Edge 1 (clk_div2 low at fall)    1        3
func   Edge 2 (clk_div2 high at fall)   2        4
test   Edge 1                           0        1
====== ================================ ======== ========

8.2 Link handshake
------------------

Neither side offers or accepts a transfer again until both have flushed. The
handshake runs separately for each buffer. The buffer's states are listed
below. The buffer changes state only on the edges on which it launches status.

========= ========== =========================================================
State     status_up  Next state
========= ========== =========================================================
FLUSH     0          ARM when the scheduler is in WAIT. Reset state, and
                     everything stored is cleared while in it
ARM       1          UP when the scheduler is in UP, FLUSH when it is in FLUSH
UP        1          FLUSH when the scheduler is in any other state
========= ========== =========================================================

The scheduler's states, sent as grant_state, are listed below.

========= ===== ===============================================================
State     Code  Next state
========= ===== ===============================================================
FLUSH     0     WAIT when status_up is low. Reset state, queues cleared
WAIT      1     UP when status_up is high. Queues stay clear
UP        2     FLUSH when status_up is low
========= ===== ===============================================================

The scheduler's capture of status_up resets high, so after its own reset it
waits until it has seen the buffer flush. Ingress ready rises only when the
buffer is UP. A buffer keeps status_up low for at least one scheduler cycle,
so the scheduler always sees it.

8.3 Reset stage in arrangement B
--------------------------------

In arrangement B each partition registers the synchronized reset of its
domain once on its own clock (swchip_reset_stage, RESET_STAGES = 1 in
swchip_pkg, 0 in A), and its logic and its port gating use that register.
The reset's path from the synchronizer across the die then ends at one
register in each partition. The lane ports in_ready and out_valid are gated
by the synchronized reset as well, so they close as soon as rst_n falls, as
in A. That gate drives the port alone: the parser's ingress FIFO writes on
the stage, so rst_n reaches no register in a partition but the stage's. A
word that the FIFO writes at edge 1 while in_ready is low was not taken at
the port, its source still holds it, and the clear at edge 2 removes it.
In the buffer rst_n drives out_valid alone, and a word on offer when rst_n
falls is discarded with the rest of the buffer's contents. The divider and
the synchronizers are top-level registers and have no stage.

The edges at which a partition sees a reset are listed below. Edges are
rising edges of the partition's own clock, counted from the change of
rst_n or sched_rst_n at the chip's pin.

=========================================== ================== ==================
Event                                       A                  B
=========================================== ================== ==================
Lane ports gated low after assertion        At once            At once
Handshake ports gated low after assertion   At once            After edge 1
First edge at which the logic is reset      1                  2
Synchronizer output high after release      After edge 2       After edge 2
Last edge at which the logic is reset       2                  3
Port gating lifted after release            After edge 2       After edge 3
First ingress word taken after release      Edge 3 + 2^FLOW_W  Edge 4 + 2^FLOW_W
=========================================== ================== ==================

The stage thus delays assertion and release by exactly one cycle of the
partition's clock. In func mode that is T for the parsers and buffers and
2T for the scheduler on clk_div2, and in test mode 2T for every partition.

A reset of clk's domain does what section 8.1 describes, one clk_root cycle
later in the parsers and buffers. clk_div2 is held from edge 1 and starts
at edge 3, as in A, and each buffer's phase follows it from the buffer's
first edge out of reset. The handshakes between parsers and buffers can
still move a word on edge 1, but both sides take the reset on edge 2 and
discard it, as they discard every packet that they hold. A grant taken on
edge 1 is cleared with its buffer in the same way, and the scheduler
clears its queues when it sees status_up low.

A reset of the scheduler's domain reaches the scheduler one scheduler cycle
later than in A. A grant that is offered when sched_rst_n falls is still
taken by its buffer, and the buffers see the scheduler leave UP, and flush,
one scheduler cycle later. What either side discards is as in section 8.1.

In func mode the scheduler's stage moves only on clk_div2, which is held
during a reset of clk's domain. A reset of the scheduler's domain that
begins during a reset of clk's domain therefore reaches the scheduler's
logic at the second clk_div2 edge after clk's reset ends, and on the first
the scheduler still runs on its previous state. Nothing it sends then is
taken, because the buffers leave their own reset in FLUSH.

The handshake outputs are gated by the stage register inside the sending
partition, so their paths into the other partition are timed in one cycle
like the other inter-partition paths. The exception that func.sdc sets
from the root synchronizer through the pb ports (section 8.1) covers no path
in B. The lane ports' gating gives paths from the root reset register
across the die to in_ready and out_valid. They need no single-cycle setup,
because at the release edge the stage, which releases one edge later, holds
every lane port low on both sides of the edge, and the testbench checks the
ports low through that edge. func.sdc and test.sdc exclude them for setup
where the top has six parsers. Hold stays timed. tb/reset_reach.py
elaborates each kind of B with Yosys and fails where rst_n reaches a
register other than the stage's, or an output other than the lane port, so
that no path from the root reset register into a partition's logic needs
the exception. The assertion's path
from the rst_n pin through the synchronizer's asynchronous clear to the
ports is not timed, since OpenSTA does not time through clear arcs by
default.

9 Variants
==========

The variant and the arrangement are chosen by defines in the file list, and
every partition is hardened with its default parameters, so no parameter is
overridden at the top. The defines are listed below.

============================================================ ===========================
Defines                                                      Chip
============================================================ ===========================
(none)                                                       Full, arrangement A
SWCHIP_REDUCED                                               Reduced, arrangement A
SWCHIP_ARRANGEMENT_B                                         Full, arrangement B
SWCHIP_REDUCED and SWCHIP_ARRANGEMENT_B                      Reduced, arrangement B
SWCHIP_ARRANGEMENT_B and SWCHIP_PARSER_DROP                  Full, B with the drop
SWCHIP_REDUCED, SWCHIP_ARRANGEMENT_B and SWCHIP_PARSER_DROP  Reduced, B with the drop
============================================================ ===========================

SWCHIP_ARRANGEMENT_B sets six parsers instead of four, and adds the reset
stage of section 8.3 to every partition and the stages of section 5.2 to
the packet buffer. SWCHIP_PARSER_DROP is used only with
SWCHIP_ARRANGEMENT_B, and grows the parser's ingress FIFO (section 5.1).
The flow builds the drop's parser alone with it
(flow/arrangement_b/hdr_parser_drop.mk) and keeps B's packet buffer and
scheduler. A's partition netlists do not depend on B's stages, which
``make netlists_a`` (flow/netlist_hash.py) checks against the digests in
flow/netlists_a.txt, with source attributes and blank lines left out.

The sources are read in the order of rtl/swchip.f, with the package first. A
partition needs swchip_pkg.sv, swchip_fifo.sv, swchip_mix.sv and its own
file. The values that the defines select in swchip_pkg are listed below.

======================= ======= ========= =====================================
Parameter               Full    Reduced   Use
======================= ======= ========= =====================================
DATA_W                  128     32        Word width of every lane
FLOW_W                  8       4         Flow field and table address
CLASS_W                 2       1         Class bits, top of the flow field
SEQ_W                   16      8         Sequence number
COUNT_W                 32      12        Word count
TAG_W                   16      8         Check tag
PARSER_FIFO_DEPTH       16      8         Parser ingress FIFO, in words (20
                                          and 12 in the drop)
BUFFER_FIFO_DEPTH       5       2         Buffer input FIFO, in beats
HEAD_DEPTH              5       1         Scheduler head registers per queue
LEN_W                   5       4         Packet length field, MAX_WORDS 32 or 16
SRAM_ROWS               256     64        Rows of a table or bank macro (BANK_ROWS)
SRAM_BITS               32      21        Width of a table or bank macro
======================= ======= ========= =====================================

The reduced chip keeps the arrangement, the clock plan and every SRAM of the
full chip, but its tables and banks are fakeram7_64x21 macros instead of
fakeram7_256x32. The smaller macros shrink the partitions and the die to
about half, and with it the time of every top-level step. A ring of the
reduced arrangement A then has 16 rows, so the longest packet is 16 words (9
rows). Its bank rows use 8 bits of each bank. The full-variant depths were set
from synthesis of each partition alone (rtl/count_cells.sh, yosys with ABC
against the RVT slow Liberty, SRAMs as black boxes), 12 to 15% below the
planned placed counts, because placement adds 10 to 25% on this kit.

10 Testbench
============

tb/swchip_tb.sv is a self-checking testbench of the whole chip. It sends
random packets on every ingress lane, with random gaps, egress stalls and one
packet in about sixteen of wrong length, and checks every egress packet
against a reference model. The model predicts the descriptor word, including
the sequence number, the word count and the check tag, and the order of
packets within each flow. The run covers func mode with clk and clk_div2, and
test mode with test_clk at 2T through both muxes. In each mode it runs plain
traffic, a reset of clk's domain in mid-traffic and a reset of the
scheduler's domain in mid-traffic. Each of these resets is asserted alone,
1500 to 1800 cycles into traffic, for 12 lane clock cycles. Both resets are
asserted together only at the start of each mode, while test_mode changes.
Every lane offers a word in the first cycle after each reset input rises
and holds it until it is taken, so the word is also offered in the first
cycle after the partitions' own reset ends, which in B is one edge later
(section 8.3). The testbench does not depend on the arrangement beyond the
number of lanes, RESET_STAGES and the figures of section 5.4, which it lists
for each build.

Each mode then applies the directed resets below, with the lanes idle, the
links up and out_ready held high. Edges are rising edges of clk_root,
counted from the change of the reset at the pin.

================== ============================================================
Reset              Stimulus
================== ============================================================
rst_n pulse        rst_n is low for T/16 between two edges, so it is low at no
                   edge. Every lane offers a one-word packet as soon as rst_n
                   has risen, in the same cycle.
rst_n held word    rst_n is low over 1 to 6 edges, in six resets. Every lane
                   offers the first word of a new packet from the cycle in
                   which rst_n falls and holds it until it is taken.
sched_rst_n window sched_rst_n is low for 12 cycles. The lanes of each buffer
                   offer packets of two words or more, whose first words
                   enter at the last edge of the window below and at the
                   edges after it. Func mode runs it twice, with clk_div2
                   low and high at the fall.
================== ============================================================

A packet that was queued when a reset began may be lost. At a reset of the
scheduler's domain, so may a packet whose first word entered a parser within
the window of section 8.1. Every other packet must come out, including one
that entered while a link was down.

Each mode ends with an egress stall on every lane in turn. Every out_ready
is held low, and the lane alone sends two-word packets of flow 0 back to
back until in_ready has stayed low for 64 edges. out_ready is then
released, and every packet must come out.

The checks are listed below.

================================= =============================================
Check                             Rule
================================= =============================================
Contents                          Every word and the descriptor word as modelled
Order                             Within a flow, in ingress order, and none
                                  missing unless it may be lost
Rejection                         No packet of wrong length comes out
clk reset                         No packet queued at the reset comes out
Ports in reset                    in_ready and out_valid low on every lane at
                                  every clock edge from the fall of rst_n up
                                  to the last edge at which the partitions'
                                  logic is reset (edge 2 after the rise in A,
                                  edge 3 in B)
rst_n pulse                       The pulse asserts the root reset, and every
                                  packet offered after it comes out
Held word                         Every packet held through a reset comes out
Scheduler window                  Every first word enters at its planned edge,
                                  and every packet entering after the window
                                  comes out
First access                      Every lane valid in the first cycle after
                                  each reset input rises
Grant edges                       In func mode a buffer loads grants only on
                                  clk edges at which clk_div2 rises, apart
                                  from edges at which the root reset is
                                  asserted and the divider is held
Reset release                     No parser-to-buffer signal changes at the
                                  release edge of the root reset
Grants                            Grants sent, grants taken and packets
                                  dequeued are equal for each buffer
Status pulses                     Reports and credits sent equal those taken
Drain                             Every owed packet out within 20,000 cycles
                                  of the end of traffic
Words held                        In an egress stall the lane accepts the
                                  words of section 5.4's table, and the words
                                  accepted less the beats passed to the
                                  buffer equal its parser's figure there.
                                  Both are written out for each build in the
                                  testbench, not taken from swchip_pkg, so a
                                  changed depth or ring size fails them
================================= =============================================

The grant and status counts restart while a link is down and are compared
after each drain. The ports are also checked at the edges after rst_n rises,
because the top's setup false path from the root reset register to in_ready
and out_valid in B holds only while the partitions' reset stages keep the
ports low on both sides of the synchronizer's release edge. After every
reset of the scheduler's domain the testbench prints the window and the edge
at which the latest lost packet entered, or for the directed reset how many
packets were lost at each entry edge. In every run listed below the directed
reset lost the packets entering at the last edge of each window that is not
empty, and delivered those entering one edge later. The latest packet lost
in a mid-traffic reset of the scheduler's domain entered before sched_rst_n
fell, so only the directed reset tests the end of the window. The testbench
begins with a line that names its build (variant, arrangement, drop, lanes,
parser FIFO depth and reset stages), and it ends with the line "N passed, N
failed" and exits non-zero on any failure.

tb/run.sh builds and runs it, as ``tb/run.sh [reduced|full] [A|B]
[icarus|verilator] [drop]`` (defaults reduced, A and icarus). The fourth
argument drop adds SWCHIP_PARSER_DROP and is refused without B.
SWCHIP_TB_JOBS sets Verilator's build jobs (default 4), and SWCHIP_TB_WORK
the work folder (default build/rtl/tb). The script exits 2 if the
arguments are unknown, the simulator is missing or the build fails. It
exits 1 if the simulation exits non-zero or stops without the summary
line, if its build line does not match the arguments, or if any check
failed. Both Icarus Verilog (iverilog -g2012) and Verilator (--binary
--timing) run the same sources.

The runs are listed below, with the checks that passed in each at this
revision of the testbench. CI runs ``make test_bench``, which runs each
build of the reduced and the full chip in Icarus Verilog, and ``make rtl``
runs the full chip's B in Verilator outside CI. Each run took 7 to 25 s, a
Verilator build on four jobs included.

=============== ========= =========== ===================== =========
Run             Simulator Parser FIFO Make target           Checks
=============== ========= =========== ===================== =========
reduced A       Icarus    8 words     test_bench and rtl    24,813
reduced B       Icarus    8 words     test_bench            26,770
reduced B drop  Icarus    12 words    test_bench            26,811
full A          Icarus    16 words    test_bench and rtl    27,182
full B          Icarus    16 words    test_bench            30,494
full B drop     Icarus    20 words    test_bench            30,227
full B          Verilator 16 words    rtl                   29,583
full B drop     Verilator 20 words    rtl                   30,784
=============== ========= =========== ===================== =========

``make test_bench`` first runs tb/reset_reach.py, which is a structural
check rather than a simulation. It elaborates each kind of B, the drop's
parser included, in the reduced and the full variant with Yosys (its SRAMs
as black boxes with the ports of tb/fakeram_models.sv), and follows rst_n
forward through logic up to the first register or SRAM. It exits 1 where
rst_n reaches a register other than the reset stage's, or an output other
than the kind's lane port (section 8.3), and 2 where Yosys is missing or
fails. It takes about 16 s.

The testbench uses its own models of the fakeram macros (tb/fakeram_models.sv)
with the same module names and ports. The kit's models write by OR-ing the new
word into the old one, which would corrupt every bank row and table entry that
is written twice. The models replace the word on a write, and like the kit's
they return X on rd_out after a cycle without ce_in, so a read result that is
used at the wrong time shows as a failure.

11 Floorplan, period and interface depth
========================================

This section is fixed by the partition hardening runs and the baseline run,
and is completed from them. It holds the floorplan of each partition and of
the top level, the period T at which every partition closes at its own level,
the placed cell count of each kind against its plan, and the interface depth
(IFACE_DEPTH and the partition stage depths) at which the stock baseline's
slow-corner WNS lies between -0.10 T and -0.05 T.

11.1 Period
-----------

T is taken as 1200 ps, until the full variant's routed runs at that period
are in. It is the smallest multiple of 50 ps at which every kind of the
reduced variant met setup and hold at the slow and the fast corner at its own
level, and every smaller period tried failed on the full variant, against the
port budgets of the partition flow (Partition hardening flow, section 5).
Trial periods were judged on the full variant after global routing and its
repair, with both corners loaded. The period chosen was then confirmed by
routed runs of the reduced variant, read from their extracted parasitics with
one corner loaded.

The partitions' own logic sets T, because each sending side holds a single
mixing round (section 7). With two rounds the stage took about 930 ps from
the mean clock arrival at the slow corner, and no period below 1350 ps closed.
A single round, kept as a module of its own, takes about 500 ps from the
clock in synthesis (526 ps on grant_tag, 499 ps on status_tag, ideal clocks).
In the flattened block ABC mapped its adder as a ripple chain (843 ps on
grant_tag), because the stage lay off the block's critical path. Runs T1150a
and T1200a used that netlist, missed the stage budget by up to 160 ps after
the clock tree and were stopped there.

The trials of the full variant are listed below, with slack in ps. Cells are
counted as placed (buffers in, taps, end caps, fill, decaps and SRAMs out).
A dash marks a figure that a stopped run did not reach.

======= ====== ============ ======== ======== ======= ======= ====== ===== ======
Run     T (ps) Kind         Setup    Setup    Hold    Hold    Cells  Util. Flow
                            slow     fast     slow    fast                 (min)
======= ====== ============ ======== ======== ======= ======= ====== ===== ======
T1100b  1100   hdr_parser   -5.0     +127.4   +83.8   +15.0   12,803 58 %  27.5
T1100b  1100   pkt_buffer   -32.3    --       --      --      --     --    --
T1100b  1100   out_sched    +73.3    +168.1   +46.2   +7.5    13,487 57 %  25.2
T1150b  1150   hdr_parser   -7.1     +154.1   +9.5    -22.5   12,876 58 %  32.2
T1150b  1150   pkt_buffer   -8.3     --       --      --      --     --    --
T1150b  1150   out_sched    +107.1   +196.7   +51.6   +15.2   13,505 57 %  25.6
======= ====== ============ ======== ======== ======= ======= ====== ===== ======

The pkt_buffer trials were stopped, at 1100 ps in its setup repair (worst
path the parser data into the beat FIFO) and at 1150 ps in its hold repair,
after the setup repair had ended at -8.3 ps on out_data (both corners
loaded). The hdr_parser at 1150 ps misses setup by 7.1 ps on the path into
its pb_data register. Its fast-corner hold figure was read in the routing
session. A fresh session of the same database, with its own global route,
read -4.4 ps of setup and +10.0 ps of hold, so the kind misses 1150 ps on
setup either way. No trial of the full variant at 1200 ps was taken to
global routing, so 1200 ps rests on the reduced runs below and on the full
runs started at it.

The routed runs of the reduced variant at 1200 ps are listed below, with
slack in ps from the extracted parasitics.

============ ====== ======== ======== ======= ======= ====== ========= ======
Kind         Cells  Setup    Setup    Hold    Hold    Util.  Die       Flow
                    slow     fast     slow    fast           (um)      (min)
============ ====== ======== ======== ======= ======= ====== ========= ======
hdr_parser   2,331  +48.5    +193.9   +76.2   +12.4   27 %   66 x 66   17.1
pkt_buffer   4,424  +57.0    +164.8   +32.0   +6.4    40 %   143 x 66  33.5
out_sched    2,962  +146.9   +214.1   +51.0   +13.2   37 %   46 x 46   19.5
============ ====== ======== ======== ======= ======= ====== ========= ======

Those runs predate the reduced chip's smaller SRAMs (section 9). Built on
fakeram7_64x21 tables and banks, the reduced partitions also close at 1200
ps, as listed below (run 14, the run record "The reduced chip on small
SRAMs, and refine rounds checked on their timing (run 14)").

============ ====== ======== ======== ======= ======= ====== ========= ======
Kind         Cells  Setup    Setup    Hold    Hold    Util.  Die       Flow
                    slow     fast     slow    fast           (um)      (min)
============ ====== ======== ======== ======= ======= ====== ========= ======
hdr_parser   2,228  +96.5    +204.7   +71.0   +11.7   49 %   34 x 34   3.3
pkt_buffer   3,854  +76.1    +184.7   +47.1   +13.6   48 %   61 x 41   5.4
out_sched    2,688  +129.1   +201.4   +45.7   +15.1   37 %   45 x 45   3.8
============ ====== ======== ======== ======= ======= ====== ========= ======

The full variant was then routed at 1200 ps with the same flow. The parser
closed with +6.7 ps and the scheduler with +133.2 ps of slow setup, but the
packet buffer missed by 34.9 ps, though its global-route repair had ended
at +0.24 ps. A second attempt at 1250 ps, with the repair aiming 50 ps
above zero, left the packet buffer at -91.7 ps after global routing and was
stopped. T is therefore held at 1200 ps with the packet buffer's miss open
(the run record "Full partitions routed at 1200 ps"). The miss lies on the
buffer's own paths, which the top-level clock trunk does not change.

Later attempts (the run record "Packet buffer at T: attempts four to six")
traced the miss to three high-fanout selects inside the buffer. The
unchanged flow at 1250 and 1300 ps, with the same netlist, missed by 54.5
and 28.6 ps, and the parser missed 1250 ps by 14.9 ps, so a longer period
is no remedy. RTL that removes the three selects brought the buffer to
-11.2 ps at 1200 ps. It is kept out of the frozen sources, because it also
changes the parser-to-buffer paths of section 11.2.

11.2 Interface depth
--------------------

The partition stage depths (CHECK_DEPTH, REPORT_DEPTH and GRANT_DEPTH) are
fixed at one round. IFACE_DEPTH counts the steps of the top-level stage
(section 7), and is set from trials of the stock baseline at T = 1200 ps, as
the depth at which its slow-corner WNS lies between -120 ps and -60 ps with
failing inter-partition setup endpoints between several pairs. Each
trial (make depth_trial) builds a start database and the baseline's tree and
repair, and times them at the slow corner from placement parasitics.

The trials of the full variant gave the worst tag paths from parser to
buffer below, in ps. The worst paths overall then ran from the root reset
register through a parser's reset-gated pb_valid into a buffer (-328 ps at
every depth), which the reset exception of section 8.1 has since removed.

===== =============================== ==========================
Depth Worst tag path (pb_tag), slack  Root reset paths, slack
===== =============================== ==========================
3     -159.2                          -327.8
5     -242.7                          -332.3
===== =============================== ==========================

From these trials depth 2 was expected at about -117 ps, and the chip was
first frozen at 2. Routed and judged flat (the run record "swchip at full
size: start database, stock baseline, noise run and cuamba run"), the
baseline at depth 2 read -63.5 ps, because the stock repair closes the tag
paths at that depth, and its worst endpoints were not inter-partition ones.
At depth 3 the routed baseline read -105.4 ps (-0.088 T) with 66 failing
inter-partition setup endpoints on two parser-to-buffer pairs, and the chip
was frozen at 3. Once the partition views carried the cells' slew limit
(section 11.5), the top-level repair buffered the nets that join two
partitions directly, and the depth-3 baseline read -75.9 ps (-0.063 T).

The flow's repair after the tree had until then worked from a mixed latency
of the divided clock (section 11.5). With that latency set from one corner
a session, the depth-3 baseline read -39.6 ps (-0.033 T), outside the
window, and the chip was built again at depths 4, 5 and 6 (the run record
"The divided clock in the flow's two-corner repair (run 11)"), and then at
depths 2 to 4 with one or two light steps (IFACE_TAIL, section 7) to find a
setting between two depths (the run record "The trunk in the flow's
global-route repair, and stage trials (run 13)"). The routed baselines are
listed below. Every trial read the same partition views and the current
flow.

============ ============== =========================== =====================
Depth        Setup WNS slow Inter-partition failing     Pairs
                            endpoints
============ ============== =========================== =====================
2            -63.5 ps       0                           none
3            -105.4 ps      66                          g_parser[1] to
                                                        g_buffer[0] (44),
                                                        g_parser[3] to
                                                        g_buffer[1] (22)
3, views     -75.9 ps       60                          g_parser[1] to
with slew                                               g_buffer[0] (56),
limit                                                   g_parser[3] to
                                                        g_buffer[1] (4)
3, divided   -39.6 ps       18                          g_parser[1] to
clock set                                               g_buffer[0] (16),
per corner                                              g_parser[3] to
                                                        g_buffer[1] (2)
4            -50.2 ps       26                          g_parser[1] to
                                                        g_buffer[0] (24),
                                                        g_parser[3] to
                                                        g_buffer[1] (2)
5            -232.7 ps      160                         both pairs, 80 each
6            -323.3 ps      160                         both pairs, 80 each
2 + 1 light  -60.0 ps       0                           none (the WNS is a
                                                        reset path)
2 + 2 light  -49.7 ps       0                           none
3 + 1 light  -101.5 ps      29                          g_parser[1] to
                                                        g_buffer[0] (29)
3 + 2 light  -56.1 ps       24                          g_parser[1] to
                                                        g_buffer[0] (23),
                                                        g_parser[3] to
                                                        g_buffer[1] (1)
4 + 1 light  -246.8 ps      134                         both pairs (80, 54)
4 + 2 light  -150.7 ps      142                         both pairs (80, 62)
============ ============== =========================== =====================

The first six rows predate the light steps, and the first three the
flow's present handling of the divided clock.

No setting reaches the window with failing endpoints on several pairs.
The cause is the size and the sign of a step once the stage is mapped and
repaired. Synthesis maps the composed function of all steps anew at each
depth, and the stock repair then closes what it can. From depth 4 to 5
the top-level part of the worst path, from the parser's port to the
buffer's, grew from 544.5 ps over six logic levels (one XNOR2) to 703.9 ps
over seven (three XNOR2), and the parser's side by 76 ps more, because
another tag bit with a heavier port load became the worst. One step thus
moved the routed WNS by 10 ps (depth 3 to 4) or by 182 ps (depth 4 to 5),
and a light step by -197 ps to +96 ps, against a window 60 ps wide. A
further step made the worst path shorter in two cases. The two critical
pairs lie 38 to 102 ps apart, so a WNS inside the window leaves the
second pair passing (3 + 1 light, +0.3 ps on g_parser[3] to g_buffer[1]).
The root reset synchronizer's paths into the parsers also move by about
60 ps with the top's placement, and set the WNS in two trials.

IFACE_DEPTH is frozen at 4 and IFACE_TAIL at 0 (the defaults of
SWCHIP_IFACE_DEPTH and SWCHIP_IFACE_TAIL). Its WNS of -50.2 ps lies 9.8 ps
short of the window, with its 26 failing endpoints on two pairs. The only
trial inside the window, 3 + 1 light at -101.5 ps, fails on one pair alone,
which the rule does not allow either. The miss is listed in the README's
known issues.

11.3 Chip port budgets
----------------------

The lane ports are timed against an outside agent clocked like the
partitions, counted from the mean register clock arrival. The outside takes
0.30 T at every lane port (0.60 T of the 2T test clock). An input arrives
0.30 T after the edge, and an output is required 0.30 T before the next
edge. The rest of each lane path goes to the top-level wiring between the
pin and the partition port: 0.35 T on in_data, in_sop and in_eop, 0.20 T on
in_valid and out_ready, and 0.25 T on in_ready and the egress outputs.
This keeps the lane paths out of the inter-partition figures that are
judged. The minimum input delay is 0.05 T, the partitions' hold floor, and
outputs carry no hold requirement. Inputs are driven by a BUFx4 and outputs
carry 10 fF. The top level has no clock uncertainty, because its clocks are
propagated through the routed trunk and skew is timed rather than budgeted.
The 5% derates apply on top.

11.4 IR-drop split
------------------

The static IR drop from the bumps to the supply pins of any cell must stay
within 5% of the supply on VDD and on VSS, the limit that the sign-off tool
applies to a block in this kit (ir_drop_pct). It is judged at the typical
corner, where the supply is 0.7 V, so the chip's limit is 35 mV. A cell
inside a partition sees the drop of the top grid up to the partition's
straps and, added to it, the drop of the partition's own grid from there.
The two levels therefore share the limit, and the shares follow from the
grids that carry the current.

A partition's grid carries only the current of its own cells. The top's M6
straps drop a via onto every M5 strap of the partition that they cross,
5.4 um apart along the strap and 2.976 um apart across, so a cell's current
runs at most 1.5 um along its M1 and M2 rails and up one via stack before it
reaches a point that the top grid holds. The top grid carries the current
of all seven partitions from the bumps to those points. It ends at M6, and
its M5 straps stop at the partitions' halos, so over a partition the
current runs on the M6 straps (0.288 um wide, 1.32 ohm/um at 0.380 ohm per
square) and the partition's own M5 straps, up to 25 um along a strap from a
bump and across the straps that no bump feeds. The two paths have a
similar resistance (33 ohm for 25 um of M6, 42 ohm for 1.5 um of the M1 and
M2 rails in parallel at 1.268 and 0.832 ohm per square), but a top strap
carries the current of a band 5.4 um wide over 25 um and a rail that of one
row pair 0.54 um high over 1.5 um, about 170 times less at the same power
density. The split was fixed in the plan before the chip was built, at 3%
inside a partition and 2% on the top grid, and it is kept, although the
current that the top grid carries would call for a larger top share. The
limits files hold the shares below as ir_drop_pct, which the sign-off tool
accepts only as a tightening of its own 5%.

============ ======== ========= ================================ ==========================
Level        Share    Drop      Limits file                      Configuration
============ ======== ========= ================================ ==========================
Partition    3%       21 mV     signoff/partition.limits.toml    signoff/partition.toml
Top level    2%       14 mV     signoff/swchip.limits.toml       signoff/swchip_power.toml
Chip         5%       35 mV
============ ======== ========= ================================ ==========================

The analysis rests on the assumptions below, because the chip has no
package. The bump plan is not part of the frozen floorplan.

=========================== ====================================================
Item                        Assumption
=========================== ====================================================
Corner and supply           TT, 0.7 V
Workload                    tb/swchip_workload_tb.sv in func mode: every
                            ingress lane offers a word in every cycle, the
                            egress lanes are always ready, and activity is
                            counted over 3000 cycles (3.6 us)
Bumps                       VDD on a 50 um square array from (25, 25) um,
                            VSS on the same array moved by 25 um in x and y,
                            16 um pads, 42 VDD and 35 VSS bumps
Feed of the top grid        One point on each M6 strap of the bump's net whose
                            centre line lies under the pad, at the bump's x
Feed of a partition         Every M5 to M6 via of the top grid over one copy
                            (g_parser[0], g_buffer[0], u_sched), in the
                            partition's own coordinates
Partitions at the top       Each copy draws the power of its own run on the
                            same workload
=========================== ====================================================

signoff/supply_sources.py writes the feed points from the baseline top into
signoff/supply/, and ``make ir_drop`` runs both levels. The first analysis
(the run record "Static IR drop of the partitions and the baseline top")
gave the figures below. The top level misses its share over both packet
buffers and three parsers, and with the packet buffer's own drop added the
chip misses its limit on VDD over both packet buffers (README, known
issues).

=========================== ========= ============ ======================================
Level                       Share     Worst drop   Where
=========================== ========= ============ ======================================
hdr_parser                  3%        0.216%       VDD, clkbuf_leaf_23_clk
pkt_buffer                  3%        0.435%       VSS, sram_clkbuf_72705
out_sched                   3%        0.215%       VDD, g_buffer[1].g_memory[0].u_queue
Top level (baseline)        2%        5.67%        VDD, g_buffer[0].u_buffer
=========================== ========= ============ ======================================

11.5 Freeze
-----------

The chip's sources, its partition and top-level flow settings, the
constraints, the judge and the sign-off settings are frozen at T = 1200 ps
and IFACE_DEPTH = 4. A first freeze at depth 2 preceded the tool's first
full run; the moves to depth 3 and then 4 changed only the default depth in
rtl/swchip_iface.sv. A depth constant that nothing read was later removed
from rtl/swchip_pkg.sv. Every partition and both tops then synthesized to
the same databases, byte for byte, so no later stage ran again (the run
record "An unused depth constant removed from the frozen package"). The
partition views then gained the standard cells' slew limit
(default_max_transition), which their timing models lacked, so that the top
level checks and repairs the nets that join two partitions. Only the views
were written again; the start database, the baseline and every later result
were built again (the run record "Partition views with a slew limit, and
the chip built again (run 10)"). The top-level flow then took the divided
clock's source latency from one corner a session ahead of its repair, since
OpenSTA mixes the two corners in the flow's sessions, and made the
dont_touch repeaters FIRM, since legalization had moved one (the run record
"The divided clock in the flow's two-corner repair (run 11)"). That moved
the baseline out of the WNS window, and the depth was set again (section
11.2). Later the stage gained the light steps, whose default of none leaves
the top's synthesized netlist byte for byte as before, and the route stage
gained two global-route hooks, grt_lift.tcl and grt_restore.tcl, which act
only on nets routed ahead of global routing. The baseline has none, and its
figures came out as before (run 13, the run record "The trunk in the flow's
global-route repair, and stage trials (run 13)"). The manifest
flow/frozen.txt, written by ``flow/freeze.py write``, holds the SHA-256 of
every frozen file and the versions of OpenROAD, Yosys and the flow scripts.
``flow/freeze.py check`` names every file that changed since, and ``make
full`` ends with it. The tool's own configuration of the chip
(flow/top/cuamba_*.toml and cuamba_tree.tcl) is not frozen.

12 Arrangement B
================

Arrangement B is a block that the tool has never run on. It uses the
partition and top-level flows of arrangement A through
flow/arrangement_b/chip_b.mk, with its views in build/partition/full_b
(``make full_b``). Every kind is built with SWCHIP_ARRANGEMENT_B, which
adds the reset stage of section 8.3 to each, the free-entry write of
section 5.1 to the parser, and the three buffer stages of section 5.2 to
the packet buffer. B is frozen at interface depth 2 with its lane ports
gated by the synchronized reset (section 8.3). Every kind closes at T =
1200 ps at its own level, as listed below (the run record "Arrangement B
and the parser drop frozen again with the lane gating").

============ ====== ======= ====== ========== ===== ================ ===============
Kind         Copies Plan    Cells  Die (um)   Util. Setup slow/fast  Hold slow/fast
                                                    (ps)             (ps)
============ ====== ======= ====== ========== ===== ================ ===============
hdr_parser   6      12,000  12,707 70 x 70    59 %  +19.6 / +170.8   +51.2 / +11.0
pkt_buffer   2      16,000  29,596 173 x 102  43 %  +3.2 / +137.0    +37.7 / +23.3
out_sched    1      14,000  20,050 78 x 78    56 %  +150.6 / +226.3  +43.9 / +14.7
============ ====== ======= ====== ========== ===== ================ ===============

The packet buffer's core is set at 40% of its cells at an aspect of 0.58,
against A's 55% and 0.45, because a third input's logic and pins crowd the
left edge. With its input stage global routing overflowed at 48%, and at
44% the incremental global route after the hold repair overflowed
(GRT-0232). Its hold is repaired to 40 ps, since detailed routing took up
to 25 ps of the margin at the SRAMs' address pins.

The nine instances stand on a grid of three columns and three rows. The
buffers are at both ends of the middle row, each with its three parsers
beside, above and below it, and the scheduler is at the top middle,
farthest from the clock ports. The bottom row is mirrored about x and the
right column about y. The die is 512.4 x 341.3 um with 21 um channels.

The drop's parser is hardened in B's parser's outline (69.89 um square) and
pins, and closes at 15,587 cells (+2.7 / +206.6 ps setup, +61.3 / +7.1 ps
hold, slow and fast). Its mean clock latency lies 3.2 ps (slow), 2.4 ps
(fast) and 2.7 ps (typical) after B's parser's at a 25 ps clock-pin slew.

IFACE_DEPTH for B is 2 (B_IFACE_DEPTH in chip_b.mk). The stock baseline
and its noise run were judged flat and came out identical in every
figure. Their slow-corner setup WNS is -87.6 ps, inside the window of -120
to -60 ps, with 13 failing inter-partition setup endpoints on two pairs and
34 inter-partition hold violations. The drop's baseline and noise run at
the same depth, also identical, read -88.6 ps with 9 endpoints on one pair
and 33 hold violations. The failing endpoints and the worst slack of each
pair at the slow corner are listed below (commit 003ba58, with the drop's
figures read through fb94a6e).

============================ ============== ==============
Pair                         B              Drop
============================ ============== ==============
g_parser[1] to g_buffer[0]   12, -87.6 ps   9, -88.6 ps
g_parser[5] to g_buffer[1]   1, -8.6 ps     none
============================ ============== ==============

The manifest flow/frozen_b.txt (``flow/freeze.py write --arrangement b``)
holds the sources and flow settings of the freeze, and ``make freeze_b``
names the files changed since. ``make full_b`` and ``make full_drop``
rebuild both from committed files, and ``make signoff_b`` signs off a
baseline of either. B's start database holds the root clock mux
u_rootmux/mux in place (HELD_CLOCK_GATES in flow/top/config.mk), because
the stock tree builder otherwise cloned it, and a clone must join its
select, the dont_touch net test_mode (ODB-0373). No cuamba-cts command has
run on B or on the drop, and no ECO or metal-change script was written for
any layout of B.

The first freeze of B (run B1, the run record "Arrangement B frozen as a
held-out block") failed. Its slow WNS was the root reset's path from
u_root_rstsync across the die into g_buffer[0] (-433.8 ps at depth 4), and
its packet buffer missed T by 161.0 ps. The freeze of 24 December (the run
record "Arrangement B and the parser drop frozen at depth 2") predates the
lane gating and is void.