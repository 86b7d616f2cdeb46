#!/bin/sh
#==========================================================
# dr41_cone_few_patterns.sh : a missed register must fail
#==========================================================
# expect: netlist and RTL disagree
# On 8,192 patterns the netlist comparison misses registers of the
# candidate that the RTL proof finds.
work=build/dr41/checks/cone_few_patterns
mkdir -p $work
exec ${PYTHON_EXE:-python3} eco/dr41_cone.py --old build/eco3/synth/1_synth.v --new build/dr41/synth/1_synth.v \
    --old-copy build/eco3/src --new-copy build/dr41/src --patterns 8192 --liberty $DR41_LIBERTY --work $work
