#!/bin/sh
# writes tests/cases/*.smp, *.cfg and *.exp; the expected streams come from the reference model
set -e
cd "$(dirname "$0")/.."

python3 model/cases.py --out tests/cases workload contention tags offset overflow

for name in workload contention tags offset; do
    python3 model/demod_model.py tests/cases/$name --write > build/model/$name.log
done

# the overflow case is run with the stream held until the last sample
python3 model/demod_model.py tests/cases/overflow --write --stall > build/model/overflow.log
