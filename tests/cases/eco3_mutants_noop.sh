#!/bin/sh
#==========================================================
# eco3_mutants_noop.sh : a mutant that changes nothing must survive
#==========================================================
# expect: 1 of 1 mutants survived: class_abort written out
# The written-out cancel wire with no operand changed is the original
# function, so the script must report it as a survivor.
if [ -z "$SIM_FLAGS" ]; then
    echo "check_eco3_mutants ERROR: cannot run, SIM_FLAGS is not set (make eco3-cases)"
    exit 2
fi
exec ${PYTHON_EXE:-python3} eco/eco3_mutants.py --src ${ECO3_SRC:-build/eco3/src} \
    --out build/eco3/checks/cases/eco3_mutants_noop --jobs 2 --flags "$SIM_FLAGS" \
    --mutant "class_abort written out=({2{(framing_drop & ~(abort_flit & (sector_class != flit_class))) | full_drop}} & class_hot) | ({2{abort_flit}} & flit_hot)"
