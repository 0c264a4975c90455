# =============================================================================
# backend.mk : bimini_cir clock tree and routing settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# core_clk is split at its mux into a west and an east tap, one for each
# column of logic, each with its own tree, and a gate whose registers lie in
# both columns gets a copy in the other one. A single tree had its root over
# the slices (placed top before repair: core_clk 0.62 to 6.95 ns, against
# 1.34 to 4.02 ns with the taps and copies).
# smp_clk is split the same way, because its marker and timestamp registers
# were placed in the east column, 2.6 mm from the smp_clk pin. Its east tap
# cannot come under 2.7 ns of insertion from there (3.05 ns at the tree
# stage, estimated), so only the west side is balanced below and the east
# registers stand as recorded offsets of about +0.95 ns.
export CLOCK_COLUMN_TAPS = core_clk smp_clk

# Every clock gate goes back onto the net that fed it before the tree, so a
# gated group hangs from the root instead of a whole tree below a leaf. On the
# placed top this took the longest core_clk insertion from 6.10 to 4.82 ns
# and the shortest from 2.69 to 1.34 ns, before repair.
export ROOT_CLOCK_GATES = 1

# The smp_clk and host_clk muxes were placed among their loads, up to 320 um
# from the pin, and the tree builder then built a trunk ahead of each mux
# (1.7 ns of smp_clk's 4.0 ns). They are moved beside their pins.
export CLOCK_MUX_PORTS = smp_clk host_clk

# The clock muxes are held in place for the tree. The tree builder cloned the
# moved smp_clk mux for its 102 east-column loads and gave the clone no tree,
# so those registers hung on repeaters that drove up to 80 pins each, with
# 335 ps of clock slew at typical and 3.3 ns of insertion.
export CLOCK_MUX_FIXED = 1

# The nets from the roots to the gates are repeated at most every 1,400 um,
# just under the 1,471 um below which the resizer reports that wire delay
# grows (RSZ-0065). At 400 um the repeaters over the slice column were
# legalized in stacks at its edges and in the south band, and the core_clk
# trunk to the east tap took 2.3 ns. Registers further than 400 um from
# their leaf then move to a nearer leaf or get a buffer, which keeps the
# clock pin slew under 150 ps at typical. The tree builder had left
# res_tdata[2]_reg 1.1 mm from its leaf, 0.68 ns from the mean of the host
# port registers.
export CLOCK_REPEAT_LENGTH = 1400
export CLOCK_LEAF_REACH    = 400

# The kit's fanout limit of 8 holds for clock nets too, and the tree
# builder's root buffers of the FIFO entry trees drove 16 branches.
export CLOCK_FANOUT_LIMIT = 8

# Every gate, tree root and slice below a root is delayed to the latest mean
# arrival among them: below both core_clk taps, below the smp_clk west tap and
# below host_clk's root. Unbalanced, the core_clk west tap's branches arrived
# at 1.4 to 2.6 ns and the east tap's at 3.7 to 4.5 ns, at the slow corner.
# The delay that all branches below one buffer need goes in front of that
# buffer, and the slices' gates are split apart from the west column's own
# branches for it. With a chain of its own on every branch (1.7 ns in the
# west column), the derates on those chains cost the sample FIFO's read path
# 0.27 ns of setup on the routed top (sign-off at e597322).
export CLOCK_BALANCE = core_clk smp_clk:west host_clk

# Clusters of 8 within 100 um and trunk buffers spaced by the tree builder
# took the longest core_clk insertion from 8.3 to 6.9 ns and smp_clk's from
# 5.8 to 4.9 ns, against the slice's 60 um and 100 um.
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUFFER_DISTANCE  = none

# The placed top still misses setup by some nanoseconds, so repair after the
# tree works on the worst fifth of the failing endpoints with a small margin,
# to keep the stage within an hour.
export CTS_SETUP_MARGIN = 0.1
export CTS_REPAIR_TNS   = 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The slice's abstract carries no antenna figures, so a diode goes beside every
# slice input and beside every gate that a slice output drives.
export BLOCK_DIODES = 1

# The first global route of the top was still in its extra iterations after
# 20 of them (20 s each). They are capped, and what overflow is left goes on to
# detailed routing, where it shows as router markers.
export GRT_CONGESTION_ITERATIONS = 10

# Metal2 keeps half of its tracks for pin access here, not two thirds as in
# the slice: with 0.65 the columns overflowed by 74 on Metal2, and the
# incremental route behind antenna repair then stopped on congestion.
export GRT_ADJUSTMENTS = Metal2 0.50 Metal3 0.50 Metal4-TopMetal1 0.15

# With the rule kept, the router took the double spacing off one sample FIFO
# clock net per round of extra iterations, three rounds in nine minutes.
export GRT_CLOCK_DEFAULT_RULE = 1

# The router's first iteration took six minutes and left 20,060 markers, and
# each further one about five. It runs to its own end, capped at 30
# iterations.
export DRT_END_ITERATION = 30

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The routed top is repaired on its extracted parasitics. Shift hold between
# the host and core branches of scan_clk comes back once the rebuilt scan_clk
# wires are routed, so a second round repairs it on their extracted wires.
# Each round also measures the columns' difference in core_clk arrival and
# trims the east tap's delay line to it. The tree stage's estimate put the
# east column level with the west, where the extracted layout has it 0.85 ns
# early: its 2,560 um trunk, mostly on Metal3, came to 0.48 pF in the
# estimate and 0.28 pF extracted at slow. The estimate at global route read
# 0.09 ns, so balancing there would not have found it either. The second
# round's trims of the east and scan_clk lines left hold misses of up to
# 0.114 ns in shift and 0.018 ns in func on the rebuild of 3c3e9da, which a
# third round repairs on the trimmed lines' extracted wires.
export ECO_REPAIR = 1
export ECO_ROUNDS = 3

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

# The stream merges the slice's and the memories' GDS, then checks that every
# slice cell kept its LEF name and outline.
GDS_STREAM = scripts/top_be_stream_gds.py
