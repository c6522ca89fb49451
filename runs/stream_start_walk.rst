Stream starts and walks
=======================

Two statements of "Anthracite-PLD interface" were read against the lane by a
probe bench, a copy of the bench's ``test=stream_window`` run outside the
repository and not committed. It ran the RTL of commit a304d4d at D = 2 and,
on a copy of ``pld_pkg`` with ``DECODE_WIDTH`` = 4, at D = 4, in Verilator,
four seeds for stream starts and two for walks at each width. Every posting
and end beat was checked by the bench's model as in every run, and every run
ended BENCH PASS. These are sampled streams, not a proof.

Stream starts
-------------

Each list had 150 high words of exactly k set bits, with k drawn from 2D to
128 and L from 0 to 8 (as far as the low region allows), and was sent with
its configuration record to a lane and half in turn. Ten queries followed on
the idle lane, each a DECODE of a random index or a SKIP to a random
posting. A stream still open 60 cycles after its first posting was cut by a
STOP, and only its beats in the 50 cycles after the first were judged. We
took the run of beats of D postings in consecutive cycles that reaches the
last beat (which may carry fewer), and measured its first beat from the
first posting's beat.

.. list-table::
   :header-rows: 1

   * - run starts after the first posting's beat
     - D = 2, 30,000 streams
     - D = 4, 30,000 streams
   * - 0 cycles
     - 566
     - 488
   * - 1
     - 108
     - 150
   * - 2
     - 93
     - 243
   * - 7
     - 17,293
     - 13,682
   * - 9
     - 11,940
     - 15,437
   * - any other
     - 0
     - 0

The first beat carried fewer than D postings in 29,401 and 29,402 streams.
Between the first beat and a run that starts after 7 or 9 cycles, the beats
come with cycles between them and may carry fewer than D. No run started
later than 9 cycles after the first posting, which "Sustained rate" states.

Walks
-----

Each list had up to 3,500 postings with L from 0 to 12, a mean gap of a
quarter to 32 times 2^L and, in about three lists of four, jumps that leave
runs of empty high words. Thirty queries a list were sent on the idle lane,
each a DECODE of a random index or a SKIP to the lowest document number of a
random bucket b, and the first posting's cycle was compared with 17 + 4a +
(7 + ceil(5j / 4) where j >= 1), with a the words from the sampled word to
the word of set bit k or cleared bit c, and j the words from there to the
first set bit after cleared bit c.

.. list-table::
   :header-rows: 1

   * - width
     - walks
     - j = 0
     - j = 1
     - j >= 2 (up to 253)
     - longest walk a
     - first posting off the formula
   * - D = 2
     - 6,000
     - 4,767
     - 303
     - 930
     - 247 words
     - 0
   * - D = 4
     - 6,000
     - 4,992
     - 305
     - 703
     - 254 words
     - 0

"Forward skip latency" gives the four cycles a word and the 7 + ceil(5j / 4)
cycles, and keeps the bound of 18 cycles for the first case, which these
runs meet at 17 (a = 0, j = 0).
