#!/bin/sh
# writes tests/cases/*.smp, *.cfg, *.exp and *.reg; expected streams and counters come from the reference model
# usage: scripts/gen_cases.sh [case ...]
set -e
cd "$(dirname "$0")/.."
python3 model/cases.py --out tests/cases "$@"
