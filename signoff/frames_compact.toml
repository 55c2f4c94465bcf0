# ------------------------------------------------------------------
# frames_compact.toml : power over the workload's frame alone
# ------------------------------------------------------------------

# The workload run of fulmar_compact with its power taken from the frame's
# first pixel beat to its DONE interrupt (make frame-window, which
# prints both times), leaving out reset, configuration and drain. Run
# with --only power; the goals and every other check are those of
# fulmar_compact.
include = ["signoff/fulmar_compact.toml"]
name    = "fulmar_compact_frames"

[power]
from_ns = 19760.0
to_ns   = 108450.0
