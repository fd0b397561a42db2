Releases
========

Each release is named by its commit, since tags do not travel with a landing.
The RTL in ``rtl/`` is that of commit 27891ec in every release. The bench was
extended at efcb58c, before release 1.0, and the bench and model at
ad47097, before release 1.1. Release 1.2 changes the RTL, model and bench
only by the patches in ``eco/code_range/``, which make applies to a copy. The
die of each level is 1.5:1, with the core sized by the starting utilization
(``runs/outlines.rst``).

========= ========= ============================================ =========================================
Release   Commit    Sign-off run                                 Record
========= ========= ============================================ =========================================
1.0       6981e0a   ``make signoff-level`` of each level, IHP    ``runs/closure.rst``, Sign-off
                    at 5f06bc4 and ASAP7 at 0c2f97e
1.1       9cfbe14   ``make signoff`` on a clean clone of         ``runs/closure.rst``, One make signoff
                    d867155, ``make release`` at 9cfbe14         from a clean checkout
1.2       8885d0d   ``make signoff`` and ``make release`` on a   ``runs/code_range.rst``, Clean checkout
                    clean clone of a1cc4f0
========= ========= ============================================ =========================================

Release 1.0
-----------

Both levels were signed off at the 1.5:1 outline by a ``make signoff-level``
run of each level: IHP on a clean clone of 5f06bc4 (27 passed, release bars
28 passed) and ASAP7 at 0c2f97e (26 passed, release bars 27 passed). The
runs, their own checks and the read-back of their views are recorded in
``runs/closure.rst`` (Sign-off).

Release 1.1
-----------

The flow inputs of release 1.1 are those of d867155. Its figures come from
the ``make signoff`` run of a clean clone of d867155 and from ``make
release`` in that checkout brought to 9cfbe14, both recorded in
``runs/closure.rst`` (One make signoff from a clean checkout), with the
rebuild time of 1 h 59 min to 3 h 47 min on 15 cores (Rebuilds of release
1.1). The ``make signoff`` runs of afc7d83 and of a clean clone of a1cc4f0
rebuilt both levels again with the same figures.

Release 1.2
-----------

Release 1.2 is the pair of code-range ECO databases
(``build/LEVEL/code_range/results``). Its figures come from one ``make
signoff`` on a clean clone of a1cc4f0, which differs from 8885d0d only in the
README line that names the release, and from ``make release`` and ``make
views`` in the same checkout (``runs/code_range.rst``, Clean checkout). After
that run ``signoff/pending`` was empty.

The earlier ``make signoff`` of afc7d83 gave the same figures
(``runs/code_range.rst``, Sign-off). The commits from afc7d83 to 8885d0d add
records and documents only. In the checkout of that run the commands of
``make release`` were run one level at a time, for ASAP7 with the records
not yet committed on afc7d83 and for IHP at 9f13533, which commits them.
They gave these verdicts against ``runs/signoff.csv``::

    SIGNOFF PASS tap_adapt_asap7: 28 passed
    SIGNOFF PASS tap_adapt_asap7_code_range: 29 passed
    SIGNOFF PASS tap_adapt_sg13g2: 29 passed
    SIGNOFF PASS tap_adapt_sg13g2_code_range: 30 passed

``make views`` in the same checkout wrote both levels' release 1.2 views from
the ECO databases, and the read-back gave ``read_views tap_adapt_asap7: 17
passed, 0 failed`` and ``read_views tap_adapt_sg13g2: 17 passed, 0 failed``.

Release 1.3
-----------

Release 1.3 mends the APB domain's view of the compute reset and clears the
requests with ``rst_n`` (``runs/core_reset.rst``), as an ECO on both release
1.2 layouts. On this machine the chain of layouts was rebuilt from the
checkout (``make code-range-eco`` at 8 and 6 threads; the IHP release 1.1 ECO
database came out as SHA-256 55651c72..., as before). ``signoff run
--record`` gave ``SIGNOFF PASS tap_adapt_sg13g2_core_reset: 29 passed`` at
644634c in the working checkout, with the own checks passing, and
``signoff run --release`` gave ``SIGNOFF PASS tap_adapt_sg13g2_core_reset: 30
passed`` at 8ceda78. On ASAP7 ``signoff run --record`` gave ``SIGNOFF PASS
tap_adapt_asap7_core_reset: 28 passed`` at 2b5ac2e and ``signoff run
--release`` 29 passed at d099c10, with the own checks passing. ``make
signoff`` from a clean checkout and ``make views`` of release 1.3 have not
been run, and two targets are missed (``signoff/pending``), so the release is
not yet made.

Spare cells (set aside)
-----------------------

The spare-cell ECO (``runs/spares.rst``) was the candidate for release 1.3 at
39e807d. ``signoff run --record`` gave ``SIGNOFF PASS
tap_adapt_asap7_spares: 28 passed`` and ``SIGNOFF PASS
tap_adapt_sg13g2_spares: 29 passed`` in that working checkout, and
``signoff run --release`` on the files of 39e807d gave 29 and 30 passed. It
was set aside before its clean run and is outside ``make signoff``.

Figures
-------

The release 1.1 figures come from the ``make signoff`` run of d867155 and its
``make release`` at 9cfbe14, and the run of a1cc4f0 gave the same. The
release 1.2 figures come from the ``make signoff`` run of the clean clone of
a1cc4f0 and its ``make release``, and the run of afc7d83 gave the same. A
limit that differs between the levels is given for ASAP7, then IHP. The
sign-off verdicts of d867155 count no lock item, which is not applicable in a
clone without the lock beside it.

========================================= ========================= ============ ============ ============ ============
Target                                    Limit                     ASAP7 1.1    ASAP7 1.2    IHP 1.1      IHP 1.2
========================================= ========================= ============ ============ ============ ============
tap codes                                 -63 to +63 from 1.2       -64 to +63   -63 to +63   -64 to +63   -63 to +63
setup slack at 1.000 ns / 6.024 ns (ns)   not negative              +0.0151      +0.0070      +0.1735      +0.1731
hold slack, all modes and corners (ns)    not negative              +0.0025      +0.0028      +0.0420      +0.0421
sign-off verdict                          SIGNOFF PASS              PASS, 26     PASS, 28     PASS, 27     PASS, 29
                                                                    passed       passed       passed       passed
                                                                    (d867155)    (a1cc4f0)    (d867155)    (a1cc4f0)
release bars                              SIGNOFF PASS              PASS, 27     PASS, 29     PASS, 28     PASS, 30
                                                                    passed       passed       passed       passed
                                                                    (9cfbe14)    (a1cc4f0)    (9cfbe14)    (a1cc4f0)
ECO cells added, removed, moved           moved 0, the others at    n/a          268, 12, 0   n/a          388, 0, 0
                                          most the dry run's
ECO nets rerouted                         at most the dry run's     n/a          781          n/a          942
die area (um2)                            at most 8,900 /           8,890.2      8,890.2      1,044,527    1,044,527
                                          1,045,000
die width over height                     1.49 to 1.51              1.5000       1.5000       1.4999       1.4999
placed cells                              36,637 / 46,429 planned   36,719       36,975       46,805       47,193
utilization after routing (final report)  reported                  61.8%        62.1%        73.2%        73.6%
DRC, LVS, antennas                        clean                     pass         pass         pass         pass
port skew at port registers (ns)          at most 0.05 / 0.3        0.030        0.030        0.2135       0.2136
clock slew at typical (ps)                at most 60 / 150          35.3         35.3         88.3         88.3
static IR drop                            at most 2% / 3%           0.626%       0.626%       0.457%       0.457%
power at the workload, typical (mW)       reported                  14.19        14.19        59.92        59.93
sweep of 16 taps, scaled to 8 lanes       at most 2,176 cycles      2,176        2,176        2,176        2,176
update latency (cycles)                   at most 9                 7            7            7            7
coverage, lines and branches              pass                      100%, 100%   100%, 100%   100%, 100%   100%, 100%
idle power, gated flops (TT)              at most 15%, at least     5.8%, 93.6%  5.9%, 93.6%  8.8%, 93.6%  8.8%, 93.6%
                                          90%
Vt mix (RVT, SLVT)                        at least 35%, at most     85.4%, 0.7%  85.4%, 0.8%  n/a          n/a
                                          28%
========================================= ========================= ============ ============ ============ ============

CI
--

``make ci`` on a clean clone of 9f13533, with an empty HOME, took 14.4
minutes on 15 cores and gave 11 passed, 0 failed.
