#!/bin/sh
#==========================================================
# framing_faults_rule10.sh : credits of release 1.0 must fail
#==========================================================
# expect: credits differ from release 1.1 in [0-9]+ cases
exec ${PYTHON_EXE:-python3} eco/framing_faults.py --rule 1.0
