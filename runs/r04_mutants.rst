=================================================
r04: testbench, coverage and mutants on the RTL
=================================================

The testbench was run on the RTL of commit 777bd2b at both levels, with
``signoff run --only lock,design,bench,coverage`` and
``--only lock,design,bench,mutants``, pinned to two cores. The partition is
tested where it stands as ``dut.u_part_0``. All twelve runs pass at both
levels, together in about 2 s of simulation, and print the same figures as
before::

    figures: bench_fp4_latency_cycles=41 bench_row_latency_cycles=42 bench_channels_per_cycle=64

The worst row latency over the runs is 49 and the FP4 latency is 41 in every
run.

The twelve runs are ``test=workload``, ``test=cases``, ``test=registers``,
``test=stopstart``, ``test=fill``, ``test=reset_mid``, ``test=reset_min``,
``test=framing``, ``test=bubbles +seed=2``, ``test=reconfig``,
``test=ranking`` and ``test=keys``. The case runs ``test=short``,
``test=banks`` and ``test=special`` are still accepted by the bench, and
``test=cases`` runs the three cases one after the other.

Reset drive in the coverage build
---------------------------------

The first coverage run failed in the run with ``test_mode`` high::

    ERROR coverage     1 of 2 items passed, 72 s
            error run: run test=reconfig of tkr_tb does not pass: BENCH FAIL test=reconfig
            cycle 16: fp4_flush fell 3 cycles after rst_n rose, expected 2

The same run passed in the plain bench build. The bench raised ``rst_n`` a
quarter cycle after a rising edge, well away from the capturing edge, so this
was no race at the clock. A trace of the coverage build showed ``rst_n`` high
at edge 13 while the test-mode bypass (``test_mode ? rst_n : rst_sync_n``)
still gave 0, so the distribution register took the release one edge late.
The write to ``rst_n`` was made inside a class method of the bench, and the
coverage build did not evaluate the continuous assignment behind it until the
next edge. The RTL follows the specification (release after two edges in test
mode), and the plain build shows it.

The bench now keeps the scenario's reset and test-mode requests in two
variables, and its negative-edge driver applies them to ``rst_n`` and
``test_mode`` with the other inputs. The power-up check waits for the
four-stage path in both modes, because ``test_mode`` settles during that
reset. Every run then passes in both builds.

Bench changes
-------------

The bench now applies the packing rules of the specification to the tokens it
makes itself, so such a token may hold any values. A wrong tie threshold in
that rule fails ``test=ranking`` at once. The new stimulus is listed in the
following table.

===================== ============================================================================
Run                   Stimulus added
===================== ============================================================================
``test=keys``         Per partition and round, sixteen equal list entries, then beats whose four
                      values first differ from them in one magnitude bit, every bit below the
                      entries and one bit above them, so every list place meets every bit
``test=ranking``      Beats of eight values one flipped bit apart in one partition (whole list
                      selected) or in all; equal magnitudes at beats one index bit apart; close
                      values at random k and length
``test=framing``      A stream with tokens cut at random counts, beats with and without
                      ``act_first`` while the cut token is padded, and missing first beats
``test=reset_mid``    A reset at every edge from a token's last beat to edge 52, then a token
                      that runs through
===================== ============================================================================

Coverage
--------

Coverage reaches every line and branch at both levels, so no exclusion is
needed. The figures come from the runs in ``build/bench/cov1_top`` and
``build/bench/cov1_part``, as the following table gives.

=========== ================= =================
Level       Lines             Branches
=========== ================= =================
tkr_top     100% (791/791)    100% (294/294)
tkr_part    100% (286/286)    100% (91/91)
=========== ================= =================

Mutants
-------

The mutants before and after the new stimulus are compared in the following
table. The earlier bench ran twelve runs with ``test=short``, ``test=banks``
and ``test=special`` in place of ``test=cases``, ``test=ranking`` and
``test=keys`` (``build/bench/mut_top0`` and ``build/bench/mut_part0``), and
the top then had the RTL before commit 777bd2b. The later figures come from
``build/bench/mut1_top`` and ``build/bench/mut1_part``.

=========== ================ ================ ================ ================
Level       All, before      All, after       Control, before  Control, after
=========== ================ ================ ================ ================
tkr_top     90% (27 of 30)   100% (30 of 30)  75% (15 of 20)   80% (16 of 20)
tkr_part    93% (28 of 30)   100% (30 of 30)  100% (20 of 20)  100% (20 of 20)
=========== ================ ================ ================ ================

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
report lines of the top after the change are::

    pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

At the top the new stimulus caught a list compare of one survivor against one
entry at one magnitude bit (``test=keys``), a merge key bit that only decides
between equal magnitudes at one even beat in two partitions
(``test=ranking``), a lane match of the readback zero mask
(``test=ranking``), and the padding count of the west cluster, which only
shows when a beat with ``act_first`` arrives while a token is padded
(``test=framing``). At the partition it caught a list compare and a sorter
compare (both ``test=keys``).

Four mutants of the top's control draw survive. None of them changes an
output, so no bench can catch them, as the following table explains.

=========================== ======================================= ===============================================
Place                       Change                                  Why no output changes
=========================== ======================================= ===============================================
``tkr_merge.sv:139``        ``after_arrival == 5'd1`` made          The compare can only be true once a token's
                            ``== 5'd0`` for head 1                  last list entry has arrived, and the row
                                                                    counter masks the flag from then on
``tkr_merge.sv:167``        Bit 1 of head 6's skip row held at 0    Bit 1 names storage row 1, which is never
                                                                    stored, and the next token reloads the pointer
``tkr_part.sv:375``         Reset value of ``read_pending`` made    In reset it only reloads the bank output
                            1 in ``u_part_5``                       register with the macro's held output, which
                                                                    the top takes only for reads issued later
``tkr_cand_shadow.sv:99``   Reset value of ``streaming`` made 1     After reset ``u_part_0`` streams its old list
                            in ``u_part_0``                         east for 15 cycles, and the merge takes list
                                                                    entries only with column 3's own valid
=========================== ======================================= ===============================================

Not run here
------------

Gate-level simulation was not run. The packing rule in the bench was not
compared with the reference model directly. It agrees with the RTL on every
token the bench makes, and the RTL agrees with the model on the written
cases. This RTL has no registered crossbar stage and no merge-input station,
so the figures must be taken again if either is added.
