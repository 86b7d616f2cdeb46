#!/bin/sh
#==========================================================
# gds_m8_shape.sh : a shape on M8 must fail the layer scan
#==========================================================
# expect: shapes above M7: V7 .*M8
set -e
mkdir -p build/checks/cases
"$PYTHON_EXE" tests/cases/gds_m8_shape.py build/checks/cases/gds_m8_shape.gds
exec "$PYTHON_EXE" scripts/check_gds_layers.py build/checks/cases/gds_m8_shape.gds
