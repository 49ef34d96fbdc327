.. ============================================================================
.. table.rst
.. Table of the layout and verification runs
.. ============================================================================

==========
Run table 
==========

Every run that decided something is listed below, with the commit of its
inputs. Slacks are the flow's own figures at SS with 5% OCV and the
specification's uncertainty, with ideal clocks before the tree and
propagated clocks after it. Areas are standard-cell areas without the
SRAMs. A dash marks a figure that the stage does not give, and a commit
with a plus sign marks changes not yet committed on it, which the record
describes.

====  ========  ========  ==============================  ========  ========  ===========  ========  ===  ==========  ===================
Run   Commit    Level     Stage reached                   WNS (ps)  TNS (ps)  Hold (ps)    Overflow  DRC  Area (um2)  Record
====  ========  ========  ==============================  ========  ========  ===========  ========  ===  ==========  ===================
R1    1b38507   tae_head  synthesis                       \-        \-        \-           \-        \-   4,802       first-synthesis.rst
R2    1b38507   tae_top   synthesis                       \-        \-        \-           \-        \-   2,890       first-synthesis.rst
R3    1b38507   engine    bench, workload                 \-        \-        \-           \-        \-   \-          row-period.rst
R4    98981ce   engine    bench, workload                 \-        \-        \-           \-        \-   \-          row-period.rst
R5    d41bdf5   tae_head  detailed placement              +2.1      0         -0.8         0.100     \-   5,469       head-layout.rst
R6    d41bdf5   tae_head  final (routed)                  +14.2     0         +5.8         7 tracks  0    \-          head-layout.rst
R7    247f89c   tae_top   detailed placement              -50.7     -50.7     +3.3         0.099     \-   3,281       top-layout.rst
R8    7bc8bdb   engine    mutants                         \-        \-        \-           \-        \-   \-          mutants.rst
R9    1533946   tae_head  sign-off, whole run             +21.3     0         +5.2         \-        0    5,783       head-layout.rst
R10   207f7d3   tae_head  sign-off, recorded              +21.3     0         +5.2         \-        0    5,783       head-signoff.rst
R11   e53bbe0   engine    scan and floorplan checks       \-        \-        \-           \-        \-   \-          own-checks.rst
R12   e53bbe0   engine    flat timing, SS and FF          +14.4     0         +1.3         \-        \-   \-          own-checks.rst
R13   43094ac   engine    idle power, IR drop             \-        \-        \-           \-        \-   \-          power-ir.rst
R14   e370776   tae_top   routed, sign-off layout groups  +17.7     0         -92 (shift)  1 edge    0    4,205       top-layout.rst
R15   d78fe3c   tae_top   routed, flow report             +21.5     0         +7.6         8 tracks  0    4,345       top-layout.rst
R16   d78fe3c   tae_top   sign-off, whole run             +24.8     0         +8.3         \-        0    4,186       top-signoff.rst
R17   f4ef143   engine    flat timing, SS and FF          -199.6    -397.6    +0.4         \-        \-   \-          top-signoff.rst
R18   f37b3d2   engine    mutants, bench, coverage        \-        \-        \-           \-        \-   \-          mutants.rst
R19   69393b8   tae_head  sign-off, whole run             +21.9     0         +2.3         \-        0    5,648       closure.rst
R20   d78fe3c   engine    clock breakdown, tree trials    \-        \-        \-           \-        \-   \-          clock-trees.rst
R21   075bcae   engine    routed, flat timing             +17.5     0         +4.5         \-        0    \-          clock-trees.rst
R22   c974cf9   engine    sign-off, power and IR          \-        \-        \-           \-        \-   \-          closure.rst
R23   574e000   engine    own checks, final databases     +12.2     0         -2.6         \-        \-   \-          closure.rst
R24   a50b7fd   tae_head  sign-off, whole run, recorded   +23.6     0         +7.8         \-        0    5,616       closure.rst
R25   0d8654b   tae_top   sign-off, stopped at slack      -2.0      -5.3      \-           \-        \-   \-          closure.rst
R26   c923403   tae_top   sign-off, whole run, recorded   +3.9      0         +7.5         \-        0    4,176       closure.rst
R27   574e000   tae_top   sign-off, whole run, recorded   +20.9     0         +8.5         \-        0    4,205       closure.rst
R28   574e000   engine    abstract against flat           \-        \-        \-           \-        \-   \-          closure.rst
R29   0d5dca6   engine    clean checkout, make signoff    +20.9     0         +7.8         \-        0    \-          clean-run.rst
R30   7331ca9   tae_head  sign-off, release bars          +23.6     0         +7.8         \-        0    5,616       clean-run.rst
R31   c8c7201   engine    flat timing, abstract, plain    +12.2     0         +7.7         \-        \-   \-          closure.rst
R32   c8c7201   tae_top   sign-off, release bars          +20.9     0         +8.5         \-        0    4,205       clean-run.rst
R33   476f5dc   engine    mutant proofs, 17, 21, 91       \-        \-        \-           \-        \-   \-          mutants.rst
R34   964eef5   engine    clean checkout, make signoff    +20.9     0         +7.7         \-        0    \-          clean-run.rst
R35   d2f90fc   engine    release 1.0, clean checkout     +20.9     0         +7.7         \-        0    \-          clean-run.rst
R36   729f414   engine    hold classes, release 1.0       \-        \-        \-           \-        \-   \-          hold-buffers.rst
R37   df9e00f   engine    hold repair, global route       +12.0     0         \-           1 track   \-   \-          hold-buffers.rst
R38   729f414   engine    power by cell group             \-        \-        \-           \-        \-   \-          idle-power.rst
R39   7ed6d10   tae_head  sign-off, whole run, recorded   +25.5     0         +12.0        \-        0    5,405       release-1.1.rst
R40   7ed6d10   tae_top   sign-off, whole run, recorded   +16.2     0         +8.9         \-        0    3,695       release-1.1.rst
R41   7ed6d10   engine    own checks, release 1.1         +16.1     0         +8.7         \-        \-   \-          release-1.1.rst
R42   7ed6d10   engine    sign-off, release bars          +16.2     0         +8.9         \-        0    \-          release-1.1.rst
R43   50e6e70   engine    release 1.1, clean checkout     +16.2     0         +8.9         \-        0    \-          clean-run.rst
R44   8515419   tae_top   ECO 1, first route              \-        \-        -59.2        \-        \-   \-          eco1.rst
R45   72b6eab   tae_top   ECO 1, sign-off, whole run      +10.7     0         +8.9         \-        0    3,699       eco1.rst
R46   a9bfa1a   tae_top   ECO 1, sign-off, whole run      +16.2     0         +8.9         \-        0    3,699       eco1.rst
R47   a9bfa1a   engine    own checks, ECO 1               +16.1     0         +8.7         \-        \-   \-          eco1.rst
R48   30cc78c   engine    mutant survivors, proofs        \-        \-        \-           \-        \-   \-          mutants.rst
R49   b238a8a   engine    whole runs, release 1.2 bench   +16.2     0         +8.9         \-        0    3,699       release-1.2.rst
R51   79291dd   engine    second checkout, stamps only    \-        \-        \-           \-        \-   \-          release-1.2.rst
R52   031319c   engine    clean checkout, stopped at ECO  +25.5     0         +12.0        \-        0    \-          release-1.2.rst
R53   9be05f5   tae_top   patched bench on released RTL   \-        \-        \-           \-        \-   \-          release-1.2.rst
R54   536c885   engine    release 1.2, clean checkout     +16.2     0         +8.9         \-        0    \-          release-1.2.rst
R55   536c885   tae_top   released RTL check, bad input   \-        \-        \-           \-        \-   \-          release-1.2.rst
R56   536c885   engine    sign-off, release bars          +16.2     0         +8.9         \-        0    \-          release-1.2.rst
R57   50e6e70   engine    release 1.1 layouts rebuilt     \-        \-        \-           \-        \-   \-          release-1.2.rst
R58   536c885   engine    abstract against flat           \-        \-        \-           \-        \-   \-          release-1.2.rst
R59   f41c64c   engine    partition pin monitor, bench    \-        \-        \-           \-        \-   \-          mutants.rst
R60   d2f90fc   engine    release 1.0 layouts rebuilt     \-        \-        \-           \-        \-   \-          release-1.2.rst
R61   7756159   engine    release 1.2 flat at 0.9375 ns   -113.0    -137,159  +8.7         \-        \-   \-          speed-grade.rst
R62   a6e2007   engine    re-implementation, route        -36.6     \-        +9.1         \-        \-   \-          speed-grade.rst
R63   86d7285   tae_top   clock gates, route              -64.4     \-        \-           \-        \-   \-          speed-grade.rst
R64   a6e2007   tae_head  sign-off, whole run             +20.8     0         +4.5         \-        0    5,590.5     speed-grade.rst
R67   86d7285   tae_top   sign-off slack, no ECO          -96.9     \-        -1.0         \-        \-   \-          speed-grade.rst
R69   e2fed9a   tae_top   budgets after the wires         -7.0      \-        +8.0         \-        \-   \-          speed-grade.rst
R70   e2fed9a   engine    checks on bad inputs            \-        \-        \-           \-        \-   \-          speed-grade.rst
R72   e2fed9a   tae_top   timing ECO, sign-off slack      +18.1     0         +8.0         \-        \-   \-          speed-grade.rst
R77   8c1aad1   tae_head  timing ECO, route               +16.2     0         +7.1         \-        \-   \-          speed-grade.rst
R78   8c1aad1   tae_top   port skew 64.5 of 46.9 ps       +11.1     0         +5.8         \-        \-   \-          speed-grade.rst
R84   8c1aad1   tae_top   late leaves strengthened        +15.3     0         +3.9         \-        \-   \-          speed-grade.rst
R89   8c1aad1   tae_top   ECO hold margin 16 ps           +15.1     0         +4.0         \-        \-   \-          speed-grade.rst
R91   8c1aad1   tae_top   skew aimed at 30 ps             +14.3     0         +11.2        \-        \-   \-          speed-grade.rst
R92   71ce262   engine    mutant proofs                   \-        \-        \-           \-        \-   \-          speed-grade.rst
R93   dcaf127   engine    continuous integration, local   \-        \-        \-           \-        \-   \-          speed-grade.rst
R94   dcaf127   engine    clean checkout, flat -103.1     +14.3     0         +11.2        \-        \-   \-          speed-grade.rst
R95   251472b   tae_top   scan inputs at two periods      +13.4     0         +11.7        \-        \-   \-          speed-grade.rst
R96   251472b   engine    clean checkout, own checks      +13.4     0         +11.7        \-        \-   \-          speed-grade.rst
R97   251472b   engine    abstract against flat           \-        \-        \-           \-        \-   \-          speed-grade.rst
R98   7d162a0   tae_head  sign-off, whole run             +22.0     0         +7.5         \-        0    5,536.7     speed-grade.rst
R99   7d162a0   tae_top   sign-off, crossing unlisted     +13.4     0         +11.7        \-        0    3,786.6     speed-grade.rst
R102  ff53760   tae_top   sign-off, whole run             +13.4     0         +11.7        \-        0    3,786.6     speed-grade.rst
R103  1ac4715   engine    clean checkout, lock not found  +13.4     0         +11.7        \-        0    \-          speed-grade.rst
R104  1ac4715   engine    release 2.0, release bars       +13.4     0         +11.7        \-        0    \-          speed-grade.rst
R105  17aef15+  engine    spare cover trials              \-        \-        \-           \-        \-   \-          spares.rst
R106  17aef15+  engine    spares, final, old ECO          +6.4      0         +0.7         \-        \-   \-          spares.rst
R107  17aef15+  tae_head  sign-off, whole run             +21.1     0         +8.6         \-        0    5,609.7     spares.rst
R108  58c1870   engine    spares, final                   +15.1     0         +9.3         \-        \-   \-          spares.rst
R109  58c1870   tae_head  sign-off, recorded              +18.5     0         +9.1         \-        0    5,560.7     spares.rst
R110  58c1870   tae_top   sign-off, top netlist changed   +19.9     0         +13.5        \-        0    3,801.4     spares.rst
R111  a064676   engine    metal-only rehearsals           +18.5     0         +9.1         \-        0    \-          spares.rst
R112  40cd775   engine    final layouts of release 2.1    +15.3     0         +14.8        \-        \-   \-          spares.rst
R113  40cd775   tae_head  sign-off, recorded              +18.5     0         +9.1         \-        0    5,560.7     spares.rst
R114  40cd775   tae_top   sign-off, recorded              +15.3     0         +11.0        \-        0    3,794.4     spares.rst
R115  8fe4991   tae_head  metal-only rehearsal            +18.5     0         +9.1         \-        0    5,560.7     spares.rst
R116  8fe4991   tae_top   metal-only rehearsal            +17.0     0         +11.0        \-        0    3,794.4     spares.rst
R117  8fe4991   engine    own checks                      +15.3     0         +10.1        \-        \-   \-          spares.rst
R118  73e3b00   engine    continuous integration, local   \-        \-        \-           \-        \-   \-          spares.rst
R119  f2d2b14   engine    release 2.1, release bars       +15.3     0         +11.0        \-        0    \-          spares.rst
R121  7a85f20   tae_top   ECO 2, metal only, back end     +15.3     0         +11.0        \-        0    3,794.4     eco2.rst
R122  990a981+  engine    own checks, release 2.2         +15.3     0         +10.1        \-        \-   \-          eco2.rst
R123  4e83a6d+  tae_top   ECO 2 sign-off, recorded        +15.3     0         +11.0        \-        0    3,794.4     eco2.rst
R124  3b1cfd2   engine    release 2.2, release bars       +15.3     0         +11.0        \-        0    \-          eco2.rst
R125  c7c36a0   engine    continuous integration, local   \-        \-        \-           \-        \-   \-          eco2.rst
R126  749f4e1   tae_top   RTL checks, ROWS hold           \-        \-        \-           \-        \-   \-          release-2.3.rst
R127  749f4e1   tae_top   sign-off, port skew over        +14.5     0         +12.1        \-        0    3,819.3     release-2.3.rst
R128  ae2d8fc+  tae_top   port register trials, copy      +14.7     0         +12.3        \-        \-   \-          release-2.3.rst
R129  1edf8db+  engine    own checks, release 2.3         +15.3     0         +10.1        \-        \-   \-          release-2.3.rst
R130  1edf8db+  tae_head  sign-off, recorded              +18.5     0         +9.1         \-        0    5,560.7     release-2.3.rst
R131  1edf8db+  tae_top   sign-off, recorded              +14.7     0         +12.3        \-        0    3,947.1     release-2.3.rst
R132  50861fa   engine    release 2.3, release bars       +14.7     0         +12.3        \-        0    \-          release-2.3.rst
R133  db7ea75   engine    continuous integration, local   \-        \-        \-           \-        \-   \-          release-2.3.rst
R134  1edf8db+  engine    reads for the documents         \-        \-        \-           \-        \-   \-          release-2.3.rst
R135  970e8ab   engine    continuous integration, local   \-        \-        \-           \-        \-   \-          release-2.3.rst
R136  50861fa   engine    reads for the documents         \-        \-        \-           \-        \-   \-          release-2.3.rst
R137  1fc5ad8   engine    continuous integration, local   \-        \-        \-           \-        \-   \-          release-2.3.rst
====  ========  ========  ==============================  ========  ========  ===========  ========  ===  ==========  ===================
