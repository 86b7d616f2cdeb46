#!/bin/sh
#==========================================================
# dr41_cone_renamed_twice.sh : unpaired registers must fail
#==========================================================
# expect: registers differ beyond one renamed register per cell type
# A second register of the candidate's netlist gets a new name, so two
# registers of one cell type are left over and cannot be paired.
work=build/dr41/checks/cone_renamed_twice
mkdir -p $work
sed 's/u_parser\.join_open\$_SDFFE_PP0P_ /u_parser.join_open_renamed /' build/dr41/synth/1_synth.v > $work/1_synth.v
grep -q "join_open_renamed" $work/1_synth.v || { echo "dr41_cone_renamed_twice: no register renamed"; exit 2; }
exec ${PYTHON_EXE:-python3} eco/dr41_cone.py --old build/eco3/synth/1_synth.v --new $work/1_synth.v \
    --old-copy build/eco3/src --new-copy build/dr41/src --liberty $DR41_LIBERTY --work $work
