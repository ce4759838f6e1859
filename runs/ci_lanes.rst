CI after release 1.4: the ECO layouts left out, the rest in lanes
=================================================================

Release 1.4 is a new layout of the 1.x line, so no layout that the build
makes starts from the 1.1 to 1.3 ECO layouts any more. Their make files
(``tools/eco.mk``, the spare plan, the 1.2 and 1.3 equivalence, mask,
metal-edit and routing-room checks and the make targets of their whole
sign-offs, gathered in ``eco/released_ecos.mk``) left the build and CI at
commit 16f1807 and run at commit 3c6d6ca, whose CI rebuilt the three layouts
byte for byte. The patched sources and benches of 1.1 to 1.3 stay, since
1.4, 2.0, 2.1 and the derivative apply the same patches.

Before, CI ran 67 steps one after another beside four layout jobs: a clean
clone of 4de8d3e took 146 min on the shared machine, and the landed run of
3c6d6ca took 5,470 s. The step times of the first showed where the time
went: every layout job had ended 27 min in, and the rest was benches one
after another, each spending most of its build in one compiler process
(``lanes2-cases`` 1,494 s, ``lanes2-cases-on-present`` 1,053 s,
``grade21-cases-on-present`` 616 s).

``.ci/run`` now makes every patched copy once, then starts the four line
layouts, each followed by its own route, floorplan and scan, spare and
revision checks, and the benches in five lanes beside the 1.0 flow, which
runs in the foreground. The copies' digests are written through temporary
files of their own, so that makes side by side do not clash on them. The
revision trace, whose bad input was the 1.1 layout, now also runs on the
grade's layout, whose constant GRADE it must fail on (``make
revision-trace-grade-bad``).

Runs
----

Each on a clean clone with an empty HOME and an empty build folder, with no
other run on the machine, by ``bash .ci/run``:

========= ============================================= ========== ============
Commit    What happened                                 Steps      Time
========= ============================================= ========== ============
16f1807   The spares stage of 2.0, 1.4 and 2.1 stopped  37 of 44   29 min 4 s
          (``invalid command name "NULL"`` in           passed
          ``flow/eco/spares.tcl``): the REVISION tie
          names were defined in ``tools/eco.mk`` alone.
          They moved to ``eco/eco2.mk``. The grade's
          checks and the digests failed after it. The
          three bench lanes ended at 19, 22 and 28
          minutes, the 1.0 flow at 11.
b9dd47d   Five bench lanes. The 1.4 and 2.1 layouts     44 of 44   19 min 43 s
          ran without their checks: their list was      passed
          made in a subshell that stopped on an unset
          fifth argument. It is now made in the shell
          itself.
da3e80e   Every step ran.                               52 of 52   19 min 17 s
                                                        passed
420c698   Comments and documents only since da3e80e.    52 of 52   21 min 33 s
                                                        passed
2e37279   The copies' digest recipes in one make        52 of 52   22 min 37 s
          function, the fourth bench lane written once. passed
========= ============================================= ========== ============

In the run of da3e80e the layouts took 444 to 508 s each, their checks 2 to
25 s each, and the 1.0 flow in the foreground ended 11 minutes in. The
longest lanes were the bench builds that ``lanes2-cases-on-present`` (918 s)
and ``lanes2-cases`` (924 s) start with. The DEFs of 1.0, 2.0, 1.4 and 2.1
matched their released digests (``make layout-digests``), each digest failed
against the next release's DEF (4 of 4), and the derivative's DEF was
71721319..., that of its signed-off layout. Every route check judged its
planted cases rightly (10 each on 1.4 and 2.1), every floorplan check failed
every planted fault, and the grade's revision trace failed on its constant
GRADE bit 8.

After releases 1.5 and 2.2
--------------------------

CI builds the layouts of 1.5 and 2.2 in place of 1.4 and 2.1, whose make
files left the build for ``eco/released_lines.mk`` and run at commit ed046fe.
It holds the DEFs of 1.0, 2.0, 1.5 and 2.2 to their digests, and adds the
copies of 1.5, 2.2 and the derivative's port-mended copy, the design and
bench checks of 1.5 and 2.2, and the ENABLE runs on the copies without the
mend (``eco5-cases-on-eco4``, ``grade22-cases-on-grade21``,
``lanes2-cases-on-ports``). The benches run in seven lanes, the derivative's
three long builds each in a lane of its own. That makes 57 steps.

========= ============================================= ========== ============
Commit    What happened                                 Steps      Time
========= ============================================= ========== ============
f5bb057   Every step passed. The derivative's whole     57 of 57   38 min 0 s
          sign-off ran on the machine at the same       passed
          time, so the bench lanes took longer than on
          a quiet machine.
5651273   Documents and the derivative's fault name     57 of 57   25 min 20 s
          only since f5bb057, on a quiet machine.       passed
a353f8e   The review's make file mends since 5651273,   57 of 57   25 min 15 s
          on a quiet machine.                           passed
========= ============================================= ========== ============

In the run of f5bb057 the layouts took 727 to 945 s each beside the bench
builds and the sign-off run, and the longest lanes were the three derivative
builds (1,754 to 1,891 s). In the quiet run of 5651273 the layouts took 617
to 742 s and the derivative's builds 1,216 to 1,285 s, the longest lanes.
The DEFs of 1.0, 2.0, 1.5 (b2d6b6af...) and 2.2 (0019ab6d...) matched their
digests, each digest failed against another release's DEF (4 of 4), and the
derivative's DEF was 59837de7..., the layout its sign-off ran on. Each
cases-on-previous step failed every run as it must: the three port runs on
1.3, 2.0 and the derivative without its port mend, and ``clearfall`` and
``shortframes`` on 1.4, 2.1 and the derivative without the ENABLE mend.

CI still leaves out the whole sign-off command, the three power runs and the
hand-off views of each release and the releases' own bug runs, which
``make signoff``, ``signoff-1500``, ``signoff-eco5``, ``signoff-grade22`` and
``signoff-2lane`` run, as ``.ci/run`` says.
