Anthracite-PLD interface
========================

Anthracite-PLD decodes Elias-Fano posting lists for one HBM3 channel. The
channel writes lists and configuration through a 256-bit AXI4-Stream fill
port, a query port starts decodes and skips on one of eight lanes, and each
lane returns its postings on its own 128-bit result slot. This note gives
what is seen at the ports of ``pld_top`` and of the ``pld_lane`` partition,
completely enough to verify the engine from it.

Every time below is in cycles of ``clk`` unless it names ``pm_clk``. The
rising edges of ``clk`` are numbered, and cycle t is the clock period that
begins at edge t, so a register that loads at edge t shows its value in
cycle t. A transfer on a valid/ready port is *accepted* at the rising edge of
``clk`` at which both valid and ready are 1. Bit ranges are little-endian.

Each output is a register, and the rules below give its value in every
cycle. The two clock domains meet only in two-register synchronizers. The
counts of edges across them are those of a simulation with ideal clocks, in
which an edge of the other clock at the same instant is not yet seen. In
silicon a synchronizer can take one edge more when its input changes close
to an edge.

List encoding
-------------

A list holds n document numbers x(0) < x(1) < ... < x(n-1), each below
2^32, with a base document B no greater than x(0) and a low-bit width L
from 0 to 24. For posting i we write y(i) = x(i) - B, the low part
low(i) = y(i) mod 2^L and the high part h(i) = y(i) >> L. The last bucket
is h(n-1).

A list lives in one *half* of one lane. A half has two regions of 256 words
of 256 bits, so 65,536 bits each. Bit j of a region is bit j mod 256 of
word j / 256.

* High region: bit h(i) + i is 1 for every posting i, and every other bit
  is 0. The region must hold n + h(n-1) bits, so n + h(n-1) <= 65,536.
* Low region: low(i) occupies bits i*L to i*L + L - 1. It must hold n*L
  bits, so n*L <= 65,536. With L = 0 the low region is not used.

Cleared bit number c (counting from 0) of the high region lies at position
z(c), and bucket b holds the postings whose high part is b. Bucket 0 starts
at position 0. For b >= 1, bucket b starts at z(b-1) + 1, and the first
posting at or after bucket b has index z(b-1) - (b-1) and high part equal to
the number of cleared bits before it, which is b or more when bucket b is
empty.

The lane takes its own sampled pointers while the high region is written,
so the fill stream carries none. Each half has a pointer memory of 256
entries of four 16-bit samples, sample f of an entry in bits 16f+15:16f.

.. list-table:: Pointer memory of one half
   :header-rows: 1

   * - entries
     - sample s = 4 * (entry mod 128) + f holds
   * - 0 to 127
     - position of set bit number 128 * s
   * - 128 to 255
     - position of cleared bit number 128 * s

Only samples whose bit lies in the written words are taken. A sample that
was never taken is never read, as the dispatch rules below show.

Fill stream
-----------

``fill_tdata``, ``fill_tvalid``, ``fill_tlast`` and ``fill_tready`` follow
AXI4-Stream. A packet is a header beat followed by payload beats, and its
last beat has ``fill_tlast`` = 1. A header with ``fill_tlast`` = 1 is a
packet without payload.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - packet type: 1 configuration, 2 data; any other value drops the
       packet, whose beats are accepted and ignored
   * - 10:8
     - lane (data packets)
   * - 12
     - half (data packets)
   * - 16
     - region (data packets): 0 high, 1 low
   * - other
     - zero, ignored

Data packet
   Payload beat k writes word k of the region named in the header, from
   word 0 up, one word a beat. Beats after word 255 are accepted and
   ignored. Words that the packet does not reach keep their old content.
   When the header is accepted, the half's descriptor becomes invalid and
   the region's written flag is cleared. The flag is set when the packet's
   last beat is accepted, with or without payload.

Configuration packet
   Each payload beat is one descriptor record. Its fields replace the
   descriptor of the lane and half that the record names.

.. list-table:: Descriptor record (configuration payload beat)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - base document B
   * - 55:32
     - list tag (24 bits)
   * - 80:64
     - posting count n, 0 to 65,536
   * - 111:96
     - last bucket h(n-1) (0 when n = 0)
   * - 116:112
     - low-bit width L; a value above 24 makes the descriptor invalid
   * - 120
     - valid
   * - 130:128
     - lane
   * - 136
     - half
   * - other
     - zero, ignored

A descriptor written by a configuration packet takes effect 16 cycles after
the packet's last beat is accepted. It becomes valid only if the record's
valid bit is 1, L <= 24, and either n = 0, or the half's high region and
(when L > 0) its low region have been written since the last core reset
or power-down. A header of a data packet for the same half that is accepted
before the update takes effect cancels it.

The source must send a list's data packets before its configuration packet,
and must restart at a packet boundary when ``rst_n`` is asserted, since it
shares that reset.

Flow control of the fill stream
   ``fill_tready`` is 1 in cycle t + 1 unless one of these holds in cycle t:

   * the lanes are not up (see Engine states);
   * the beat accepted at edge t + 1 is a header, so every header is followed
     by one cycle with ``fill_tready`` = 0;
   * traffic is not open and the next beat starts a packet, because no beat
     is accepted at edge t + 1 and the last accepted beat had
     ``fill_tlast`` = 1, or because the beat accepted at edge t + 1 has
     ``fill_tlast`` = 1;
   * a payload wait holds.

   A data header with payload accepted at edge h starts a wait in cycle h if
   its half is busy in cycle h or a query to its lane is accepted at edge h.
   The wait then holds in each following cycle up to the first one in which
   the half is not busy. A half is busy in cycle c when a query assigned to
   it (see Query port) was accepted at edge c - 1 or earlier and its end
   beat has not been on the slot before cycle c.

   The header clears its half's descriptor, so no query accepted after edge
   h is assigned to that half. The payload therefore waits only for the
   DECODE and SKIP queries that its half serves and that were accepted at
   edge h or earlier, whatever queries arrive later. Let e be the cycle in
   which the last of their end beats is on the slot, or e = h when there is
   none. With the lanes up, ``fill_tready`` is 1 in cycle max(h, e) + 2 at
   the latest, and with ``fill_tvalid`` held the first payload beat is
   accepted at edge max(h, e) + 3 at the latest.

   When at least one of these queries is open in cycle h, ``fill_tready`` is
   1 in cycle e + 2 exactly, unless another condition of the list above
   holds. When none is open and no query to the lane is accepted at edge h,
   it is 1 in cycle h + 1.

   A configuration header with payload accepted at edge h starts a wait in
   cycle h if an update is pending in cycle h, and the wait holds while it is
   pending. The update of a configuration packet whose last payload beat is
   accepted at edge c is pending in cycles c + 1 to c + 15, also when a data
   header has cancelled it.

   The source must wait while ``fill_tready`` is 0. A core reset acts as
   given in Resets.

Query port
----------

.. list-table:: Query word ``qry_data``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - target: an index for DECODE, a document number for SKIP
   * - 55:32
     - list tag
   * - 58:56
     - lane
   * - 61:60
     - operation: 0 DECODE, 1 SKIP, 2 and 3 STOP
   * - other
     - ignored

The query is looked up in the descriptors of its lane. A half matches when
its descriptor is valid and holds the query's tag. When both halves match,
half 0 serves the query. A DECODE or SKIP is assigned to the half that
serves it. A STOP, and a DECODE or SKIP that no half matches, is assigned to
no half.

.. list-table:: What a query does
   :header-rows: 1

   * - case
     - result on the lane's slot
   * - no half matches (DECODE or SKIP)
     - end beat NOT_RESIDENT
   * - DECODE, target >= n
     - end beat ENDED
   * - DECODE, target < n
     - postings from index target to n-1, then ENDED
   * - SKIP, n = 0, or bucket b > last bucket
     - end beat ENDED
   * - SKIP, otherwise
     - every posting >= target, in order, then ENDED
   * - STOP
     - end beat STOPPED

For SKIP the bucket is b = (target - B) >> L, and b = 0 when target < B.

The dispatcher turns the query into a pointer read as follows, and the
lane's select network then counts from the sampled bit.

* DECODE of index k: entry k >> 9, sample (k >> 7) mod 4, rank k mod 128.
  The lane finds set bit number k by counting rank set bits past the sampled
  one (rank 0 is the sampled bit itself).
* SKIP with b = 0: no pointer read; the stream starts at position 0 and
  index 0.
* SKIP with b >= 1 and c = b - 1: entry 128 + (c >> 9), sample
  (c >> 7) mod 4, rank c mod 128. The lane finds cleared bit c at position
  z(c), then the first set bit after it. That set bit is posting z(c) - c.

Descriptor that does not match its data
   The configuration port can write a descriptor whose n is larger than the
   number of postings that the half's high region holds, and the lane then
   decodes only what is in the region. At the last beat of a data packet for
   the high region, the lane counts m, the set bits, and z, the cleared bits,
   of the words 0 to w that the packet wrote. Both are 0 from a core reset or
   a power-down until such a packet ends, and a packet without payload leaves
   them as they were. Let the descriptor hold n > m, the B and L of the list
   that was written, and a last bucket no smaller than that list's. Then:

   * a DECODE with target k < m gives the postings k to m-1, then ENDED;
   * a DECODE with m <= k < n gives only its end beat, ENDED, in the cycle in
     which a DECODE with k >= n accepted at the same edge would give it;
   * a SKIP gives every posting >= target among postings 0 to m-1, then
     ENDED, and so only its end beat when its bucket lies past the list's
     own last bucket;
   * a SKIP with b >= 1 and b - 1 >= z, or with b = 0 and m = 0, gives only
     its end beat, ENDED, in the cycle in which a SKIP past the last bucket
     would give it.

   A query that also streams under a descriptor with n = m and the list's
   own last bucket gives its beats, end beat included, in the cycles in
   which it would under that descriptor. No posting is formed from a word
   past word w or from a sample that the packet did not write, the lane
   takes its next command in the next cycle as always, and the other half
   and the other lanes see no difference. A descriptor with n <= m decodes
   its first n postings as usual.

``qry_ready`` is 1 in cycle t + 1 exactly when traffic is open in cycle t
(see Engine states) and no lane has 12 or more *open* queries in cycle
t - 1. So ``qry_ready`` is 0 from the third ``clk`` edge after the
``pm_clk`` edge that samples a power-down request. A query accepted at edge
t is open from cycle t through the cycle in which its end beat is on the
slot, whether or not it is assigned to a half, and a lane never has more
than 14 open queries. The host may withdraw or change a query that has not
been accepted.

Result slots
------------

Slot k (k = 0 to 7) carries lane k: ``res_valid[k]``, ``res_count[3k+2:3k]``
and ``res_data[128k+127:128k]``. A beat lasts one cycle, and there is no
back-pressure.

.. list-table:: Result beat
   :header-rows: 1

   * - ``res_count``
     - ``res_data``
   * - 1 to D
     - postings, posting j in bits 32j+31:32j in increasing order, bits above
       the last posting 0
   * - 0
     - end beat: status in bits 3:0, every other bit 0

D is the decode width, ``pld_pkg::DECODE_WIDTH`` (2 to 4). How the postings
of one query are grouped into beats is free, but every beat with postings
carries at least one.

While ``res_valid[k]`` is 0, ``res_count`` and ``res_data`` of slot k hold
the values of the slot's last beat, also while the lanes are parked and
clamped. A core reset sets them to 0, from the edge at which it acts, and
they stay 0 until the slot's first beat after it.

.. list-table:: End-beat status
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 1
     - ENDED
     - the query's postings are complete
   * - 2
     - REPLACED
     - a later query to the lane cut the stream; the postings sent are a
       prefix of the full result
   * - 3
     - NOT_RESIDENT
     - no valid descriptor of the lane holds the tag
   * - 4
     - STOPPED
     - the end beat of a STOP

Every accepted query, STOP included, ends with exactly one end beat on its
lane's slot, and a beat of count 0 is always an end beat. End beats of one
lane come in the order of their queries. A query to a lane that still
streams ends the old query first: its end beat, REPLACED or (if its stream
had finished) ENDED, comes before any beat of the new query. The beats of
different lanes are independent.

Forward skip latency
   With no other traffic, a SKIP accepted at edge t whose first result is the
   first posting at or after the target's bucket, in the high word that its
   sampled pointer names, gives its first posting on the slot in the cycle
   after edge t + 18 at the latest. Other skips walk word by word, four
   cycles a word, to the word that holds set bit k (a DECODE, or a SKIP with
   b = 0 and k = 0) or cleared bit c (a SKIP with b >= 1). A SKIP whose first
   set bit after cleared bit c lies j words past that word takes
   7 + ceil(5j / 4) cycles more, while the stream window passes those words.
   A SKIP drops the postings below its target at the sustained rate.

Sustained rate
   A lane streams D postings a cycle, across word edges, where every high
   word of the stream holds at least 2D postings, except while a SKIP drops
   postings below the target in its first bucket. The first posting may come
   alone, and on such words, from the ninth cycle after its beat, every beat
   but the last carries D postings, one beat a cycle. Sparser words pass at
   the rate of the stream window.

Order of events that meet
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - query and a data header for the same half, query accepted at edge
       tq, header at edge th
     - tq <= th: the query sees the old descriptor, and the payload waits
       for its end beat when the query is a DECODE or SKIP that the half
       serves.
       tq > th: NOT_RESIDENT, and the payload does not wait for it
   * - STOPs to the lane kept in flight while a payload waits
     - the payload does not wait for them. A STOP still cuts a stream that
       the payload waits for, which ends with REPLACED (or ENDED)
   * - queries for the list being loaded (NOT_RESIDENT) kept in flight
       while a payload waits
     - the payload does not wait for them
   * - query and the configuration packet of its list, last beat accepted
       at edge tc
     - tq >= tc + 16 sees the new descriptor, tq < tc + 16 the old one
   * - query to a streaming lane
     - see Result slots: REPLACED (or ENDED), then the new query
   * - STOP on an idle lane, on a busy lane
     - STOPPED; REPLACED (or ENDED) for the old query, then STOPPED
   * - same tag valid in both halves
     - half 0 serves it
   * - query during drain or while powered down
     - not accepted (``qry_ready`` = 0)
   * - data packet while queries to the other half of its lane or to other
       lanes are open or arrive
     - both proceed, and the payload does not wait for those queries

Power handshake
---------------

``pm_req`` and ``pm_ack`` form a four-phase handshake in the ``pm_clk``
domain. ``pm_req`` = 1 asks for the lanes to be powered down.

1. The power manager raises ``pm_req`` only while ``pm_ack`` is 0, and
   lowers it only while VDD_DEC is on and stable.
2. The engine stops accepting queries and headers, lets the packet in
   progress and every stream finish, clamps and resets the lanes and stops
   their clocks. It then raises ``pm_ack``. From that point VDD_DEC may be
   switched off.
3. The power manager restores VDD_DEC and lowers ``pm_req``.
4. The engine releases the lanes and accepts traffic again, then lowers
   ``pm_ack``, as Engine states gives.

Every descriptor is invalid after a power-down, and a list must be sent
again.

Engine states
   The engine is parked, in a power-up, running or draining, and a core
   reset parks it. Edges of one clock after an event are counted from the
   first edge after it.

   * A power-up starts at the first ``clk`` edge S at which the lanes are
     parked and which is at least the seventh ``clk`` edge after ``rst_n``
     rises, at least the seventh after the ``pm_clk`` edge that samples
     ``pm_req`` = 0 (with the request low since), and at least the third
     after the third ``pm_clk`` edge after ``pm_rst_n`` rises. A
     ``pm_clk`` reset holds off a power-up from the third ``clk`` edge after
     the third ``pm_clk`` edge after ``pm_rst_n`` falls.
   * The lanes are held in reset for 20 cycles, released for 2 and
     unclamped for 2 more. The engine runs from cycle S + 24, so both ready
     outputs can rise in cycle S + 25.
   * A power-down request is *seen* from the second ``clk`` edge after the
     ``pm_clk`` edge that samples ``pm_req`` = 1. Traffic is *open* from
     cycle S + 24 up to the cycle before the request is seen.
   * A request seen in cycle S + 23 or earlier, against rule 1, parks the
     lanes again at the next edge, and ``pm_ack`` stays 1. A request seen
     later starts a drain.
   * In a drain the packet in progress and every stream run to their end.
     The lanes are parked once the engine's pipelines are empty, which takes
     a time that depends on the traffic. The lanes are *up* from cycle
     S + 24 until the drain ends.

``pm_ack``
   ``pm_ack`` is a ``pm_clk`` register that takes the *parked flag* of the
   ``clk`` domain at the third ``pm_clk`` edge after the flag changes, and
   is 0 while a ``pm_clk`` reset acts. The flag is set at the edge after a
   cycle in which the lanes are parked and the request is seen. It is
   cleared at edge S + 25 of a power-up, the edge at which ``qry_ready``
   rises, and in a core reset at every edge at which the request is not
   seen. So ``pm_ack`` falls at the third ``pm_clk`` edge after edge S + 25.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n`` (core)
     - 16 cycles of ``clk``
     - clears every clk-domain register: descriptors invalid, written flags
       cleared, counts zero, result slots idle. The lanes are clamped and
       held in reset. After release the engine powers the lanes up if
       ``pm_req`` is 0 and stays parked if it is 1. With ``pm_req`` = 0 and
       the ``pm_clk`` domain out of reset, the power-up starts at the
       seventh ``clk`` edge after ``rst_n`` rises and both ready outputs
       rise in the cycle that begins at the 32nd. With ``pm_req`` = 1 the
       parked flag stays set through the reset, or is set after it, so
       ``pm_ack`` stays or becomes 1. With ``pm_req`` = 0 it is 0 after the
       reset. After it, as after a power-down, a list must be sent again,
       and words that its packets do not reach are undefined.
   * - ``pm_rst_n``
     - 4 cycles of ``pm_clk``
     - ``pm_ack`` is 0 from the third ``pm_clk`` edge after ``pm_rst_n``
       falls and takes the parked flag again at the third edge after it
       rises. A power-up can start at the third ``clk`` edge after that
       edge at the earliest, so when the request was lowered during the
       reset, ``qry_ready`` rises in the cycle that begins at the 28th
       ``clk`` edge after it. The lanes, the descriptors and the traffic
       are unaffected. The ``pm_req`` port register has no reset, so the
       request is never seen falsely low.

At power-on, when every register is unknown, ``rst_n`` must stay low until
``pm_rst_n`` has been low for its own minimum of 4 ``pm_clk`` cycles, so
that the flags of the ``pm_clk`` domain are defined before the core reads
them.

Both resets are asynchronous inputs, low active, and are synchronized in
their own domains by two registers. A core reset therefore acts from the
third ``clk`` edge after ``rst_n`` falls: from then on ``qry_ready``,
``fill_tready``, ``res_valid``, ``res_count`` and ``res_data`` are 0, and
the result slots stay idle until the first query after the reset. Before
that edge the ports carry on, and a beat or query accepted after ``rst_n``
falls is lost. A ``pm_clk`` reset acts from the third ``pm_clk`` edge after
``pm_rst_n`` falls.

Ports of ``pld_top``
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - ``clk``
     - in
     - 1
     -
     - north
   * - ``rst_n``
     - in
     - 1
     -
     - west
   * - ``pm_clk``, ``pm_rst_n``
     - in
     - 1
     -
     - west
   * - ``fill_tdata``
     - in
     - 256
     - clk
     - west
   * - ``fill_tvalid``, ``fill_tlast``
     - in
     - 1
     - clk
     - west
   * - ``fill_tready``
     - out
     - 1
     - clk
     - west
   * - ``qry_data``
     - in
     - 64
     - clk
     - west
   * - ``qry_valid``
     - in
     - 1
     - clk
     - west
   * - ``qry_ready``
     - out
     - 1
     - clk
     - west
   * - ``pm_req``
     - in
     - 1
     - pm_clk
     - west
   * - ``pm_ack``
     - out
     - 1
     - pm_clk
     - west
   * - ``res_valid``
     - out
     - 8
     - clk
     - east
   * - ``res_count``
     - out
     - 24
     - clk
     - east
   * - ``res_data``
     - out
     - 1024
     - clk
     - east
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - clk
     - west
   * - ``scan_in[7:0]``
     - in
     - 8
     - clk
     - west
   * - ``scan_in[8]``
     - in
     - 1
     - pm_clk
     - west
   * - ``scan_out[7:0]``
     - out
     - 8
     - clk
     - west
   * - ``scan_out[8]``
     - out
     - 1
     - pm_clk
     - west

Every port has a register next to it. ``scan_mode`` = 1 enables every
clock gate, holds the clamps open and is only used with the shift mode.
With ``scan_mode`` = 0, ``scan_out[7:0]`` is 0, because the lane chains end
on data registers that have no reset.
Scan chains 0 to 7 run on ``clk`` and chain 8 on ``pm_clk``.

Ports of ``pld_lane``
---------------------

The lane sees only registered signals from the top. Its clock comes from
the top's clock gate, and its reset is synchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated lane clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the sequencer, low active, at least 16 cycles
   * - ``fill_valid``
     - in
     - 1
     - a fill word is written this cycle
   * - ``fill_half``, ``fill_region``
     - in
     - 1 each
     - half; region 0 high, 1 low
   * - ``fill_addr``
     - in
     - 8
     - word address
   * - ``fill_last``
     - in
     - 1
     - last word of the packet: the sampler writes its partial entries
   * - ``fill_data``
     - in
     - 256
     - the word
   * - ``cmd_valid``
     - in
     - 1
     - a command is present this cycle
   * - ``cmd_kind``
     - in
     - 2
     - 0 DECODE, 1 SKIP, 2 STOP, 3 end only
   * - ``cmd_half``
     - in
     - 1
     - the half; 0 for STOP and for a miss
   * - ``cmd_status``
     - in
     - 4
     - status of an end-only command (ENDED or NOT_RESIDENT)
   * - ``cmd_start``
     - in
     - 1
     - SKIP of bucket 0: start at position 0 and index 0, no pointer read
   * - ``cmd_entry``
     - in
     - 8
     - pointer entry
   * - ``cmd_sample``
     - in
     - 2
     - sample in the entry
   * - ``cmd_rank``
     - in
     - 7
     - rank past the sampled bit
   * - ``cmd_target``
     - in
     - 32
     - target document (SKIP) or index (DECODE)
   * - ``cmd_base``
     - in
     - 32
     - base document B
   * - ``cmd_width``
     - in
     - 5
     - low-bit width L
   * - ``cmd_count``
     - in
     - 17
     - posting count n
   * - ``res_valid``
     - out
     - 1
     - result beat
   * - ``res_count``
     - out
     - 3
     - as at the top
   * - ``res_data``
     - out
     - 128
     - as at the top
   * - ``res_half``
     - out
     - 1
     - half of the query that an end beat closes
   * - ``busy``
     - out
     - 1
     - a command or a fill word is in the lane's pipeline
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs

The lane accepts a command in every cycle, and a new command replaces the
lane's current one.

Stream window
   A stream reads the high words ahead of the word it decodes, into a window
   of four words. It issues a read in each cycle in which the window and the
   reads in flight hold fewer than four words, up to word 255, and a word
   takes four cycles from its read to the window. The lane ends the stream
   once no posting is left and the postings taken last have passed the five
   decode stages behind the cursor. While postings are left, every cycle has
   a posting taken, a posting in those stages or a read in flight. A cycle
   without a posting drops a word that holds none of the remaining postings,
   and the place it frees issues a read in the next cycle. A word also
   leaves the window at the end of the cycle in which its last remaining
   posting is taken, so a place turns over in five cycles, and over words of
   one posting each a stream passes four words in five cycles. After the
   read of word 255, at most four words are left, one of them with the next
   posting, so fewer than five cycles without a posting can pass before it
   is taken.
   With a descriptor whose n is larger than the number of postings in its
   high region, the stream ends at the last of them (see Query port).

Lane memories
-------------

Each lane holds ten SRAM macros. In each half, the high region and the low
region take two macros each, of 256 words of 128 bits for the even and the
odd slice of a word, and the pointer memory takes one of 256 words of 64
bits. A macro is enabled (``ce_in`` = 1) only for a write or for a read
whose data the lane uses, since the idle power target counts on the macros
of a lane without work staying disabled.

A payload beat accepted at edge a reaches the lane's fill register in cycle
a + 4, through the fill port register, the parse and transport stages and
the relay. A query accepted at edge t reaches the lane's command register in
cycle t + 5, through the dispatcher's three stages and the relay. A query
*streams* when a half matches it and it is a DECODE with target < n or a
SKIP with n > 0 and b no greater than the last bucket. A macro of lane k and
half h can be enabled in cycle c only as follows, where e is the cycle in
which the query's end beat is on the slot.

.. list-table::
   :header-rows: 1

   * - macro
     - write in cycle c
     - read in cycle c
   * - high or low region
     - a payload beat of a data packet for lane k, half h and this region
       was accepted, as word 0 to 255, at edge c - 4
     - a query on half h that streams, accepted at edge t, has
       t + 5 <= c <= e - 6; for a low macro only when L > 0
   * - pointer
     - a payload beat of a high-region packet for lane k and half h was
       accepted at an edge from c - 17 to c - 10
     - c = t + 5 for a query on half h that streams and is a DECODE, or a
       SKIP with b >= 1

The sampler forms a pointer entry 6 cycles after the fill register, and its
write queue of 8 entries can hold an entry for 7 cycles more. A stream's
last read comes in the cycle before it ends at the latest, and its end beat
is on the slot 5 cycles after that end. A query that does not stream
enables no macro.

From the start of a power-up until both ready outputs rise the rule does not
apply. The lanes are held in reset then, and at their first clock edge their
registers still hold their power-on state. The memories' content is lost
with every power-down in any case.
