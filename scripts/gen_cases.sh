#!/bin/sh
# usage: scripts/gen_cases.sh [case ...]
set -e
cd "$(dirname "$0")/.."
python3 model/cases.py --out tests/cases "$@"
