#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : tests of revision 5's new mutant survivors
# ------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

exec bash tests/mutants_r3/run.sh tests/mutants_r5_draw
