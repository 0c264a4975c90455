# =============================================================================
# offset_record.py : scheduled clock offsets against their limits
# =============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Verdict, figure, read_rows

# The specification's largest scheduled offset, in ns
OFFSET_LIMIT = 1.5

# Gray pointers of the async FIFOs and their synchronizer stages. Synthesis
# names a pointer flop after the synchronizer port that it drives (d_reg).
GRAY_POINTER = re.compile(r"\.u_fifo\.(g_(rd|wr)_sync\[\d+\]\.|(rd|wr)_gray\[)")

record = sys.argv[1]
verdict = Verdict("offset_record")

offsets = [(clock, kind, float(offset), pin, branch)
           for clock, kind, offset, pin, branch in read_rows(record, 5, "offset record")]

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

largest = max((abs(offset) for clock, kind, offset, pin, branch in offsets), default=0.0)
figure("scheduled_offsets", len(offsets))
figure("scheduled_offset_max_ns", largest)

for clock, kind, offset, pin, branch in offsets:
    verdict.require(abs(offset) <= OFFSET_LIMIT, f"{pin} ({clock}) offset {offset:+.3f} ns, "
                    f"limit {OFFSET_LIMIT} ns")
    verdict.require(not GRAY_POINTER.search(pin), f"Gray pointer flop {pin} ({clock}) on an offset "
                    f"branch, {offset:+.3f} ns")

verdict.finish()
