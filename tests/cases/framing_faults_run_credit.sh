#!/bin/sh
#==========================================================
# framing_faults_run_credit.sh : withdrawn run-credit cancelling must fail
#==========================================================
# expect: rule run-credit joins two headers more often than release 1.1
exec ${PYTHON_EXE:-python3} eco/framing_faults.py --rule run-credit
