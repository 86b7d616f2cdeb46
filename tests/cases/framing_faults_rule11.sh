#!/bin/sh
#==========================================================
# framing_faults_rule11.sh : cancelling of release 1.1 must fail
#==========================================================
# expect: single faults other than a flipped sector 0 class bit leave a fault-free straddle unjoined
exec ${PYTHON_EXE:-python3} eco/framing_faults.py --rule 1.1
