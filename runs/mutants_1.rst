Surviving mutants and the bench
===============================

Run ``mutants_1``: the mutant survivors of ``bank_full_5`` and ``top_full_6``
(commit ``5881dd6``), each run again against a stronger bench. Mutant numbers
are those of these two runs. Both levels
pass the mutant bars with 28 of 30 mutants caught over all modules and 16 of 20
in control logic, against 26 and 14. That leaves six survivors at each level.
We rebuilt each level's mutated model from the sign-off run with the changed
bench, and ran all 11 bench runs with each survivor switched on and with none.

One survivor is now caught. Mutant 15 (bit 7 of a segment of ``u_bank1``'s
``FLUSH_COUNT`` held at 0 on increment) showed only above 128 flushes, and no
run took a bank that far. The packer run has a new step in which every
writeback port sends 360 lone halves to its own bank, at four times the drain
rate. That keeps the packers full of flushed halves, with a choice at every
launch, and takes banks 0 to 3 past 255 flushes and encodes. The run's counter
check then fails on the mutant::

  bank 1 FLUSH_COUNT read 00000054, model 000001d4

The same step bounds the wait of every block from its handshake to its write
at 600 cycles. The specification leaves free which ready word leaves the
packer first but lets none be passed over for ever, and the bench takes 600
cycles as that limit. Without a mutant the longest wait is 150 cycles. A round-robin mask
left wrong at every launch fails the bound (1,443 cycles, 72 errors), so the
check was seen to fail. The packer run grows from 56,158 to 57,624 cycles, and
the whole bench by about 0.4 %.

The other eleven have no short test:

======  ======  ================================================================
Mutant  Level   Why no bench run sees it
======  ======  ================================================================
8       bank    Bit 27 of the ring's read data register is set only by a
                counter past 2^27, which takes at least 134 million cycles.
93      bank    Bit 24 of ``FILL_COUNT`` needs 2^24 fill words into one bank,
                at least 67 million cycles.
108     bank    ``FETCH_COUNT`` is wrong only past 131,072 reads of one bank,
                about 13 s of simulation on a bench held to 40 s.
91      top     ``u_bank2``'s ``FILL_COUNT`` is wrong only past 65,536 fill
                words, more than one frame gives a bank (61,380).
100     top     A segment of ``u_bank5``'s ``FETCH_COUNT`` loses its reset.
                From the all-ones start of the mutant check it rolls over from
                FF to 00 at the first clock edge, before reset acts. From a
                random start the bench catches it in five runs.
90, 97  both    The ring node's request synchroniser keeps its reset while the
                ring runs. A ring reset clears the request within one ring
                cycle, and the core side is held in reset longer than that, so
                it always leaves reset with the request low.
95      bank    A byte reaches ``u_bank0`` outside a packet only if the top's
                ring node sends two packets at once, which the ring's rule of
                one packet in flight forbids.
104     top     The tail of a cut packet never reaches ``u_bank0``, because the
                reset tree resets the top's ring node and the bank's on the same
                edges.
19      top     A clock gate's test enable held on makes the encoder's third
                stage load every cycle. Its only readers, the fourth stage, load
                on valid blocks, when the third holds the same data either way.
                Only power changes.
28      bank    One bit of the packer's launch mask is wrong only after the
                round robin wraps, and the next launch's mask is right again.
                Two launches swap order, which the specification leaves free.
======  ======  ================================================================

For 90 and 97, 95 and 104, a comparison model outside the project set each
ring node mutant against the unmutated node. It used random legal packets and
random core, ring and combined resets at their minimum lengths, over 3 seeds
of 1 million ring cycles each, with no mismatch. With the one-packet rule
broken, mutant 95 differed within 226 ring cycles. For 28, an RTL copy with
the same change swapped one pair of launches out of 671, and its longest wait
was the unmutated 150 cycles.

The sign-off command then ran on the changed bench with ``--only`` in a
working copy (runs ``top_bench_1``: bench and coverage; ``top_mutants_1``:
mutants, 17 min at ``-j 6``)::

  PASS  bench        15 of 15 items passed, 85 s
  PASS  coverage     3 of 3 items passed, 94 s
  PASS  mutants      2 of 2 items passed, 1034 s

The bench took 24.3 s in all against 33.0 s in ``top_full_6``, a change that
follows the machine's load rather than the bench, since only the packer run
grew. The top's draw moved by one place, with one new mutant at number 13, so
mutant 15 above is number 16 there. It is caught by the packer run, and 29 of
30 are now caught over all modules. The five survivors are 19, 91, 97, 100 and
104, as above.

The partition's check on the changed bench (run ``bank_mutants_1``: bench,
coverage and mutants, 9 min at ``-j 6``) passed the same way, with the six
survivors above unchanged (28 of 30 and 16 of 20). Its bench took 39.0 s in
all, against 28.5 s in ``bank_full_5``, while the top's release run shared the
machine. The bench's time thus comes near the command's 40 s limit under load.

Not run: the four-state simulator on the changed packer run. ``make test`` passes, 11 of 11
runs.
