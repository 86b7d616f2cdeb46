#!/bin/sh
#==========================================================
# eco3_route_held_wire.sh : a moved held wire must fail
#==========================================================
# expect: check_eco3_splice FAIL: net u_in\.state_next is not listed
set -e
work=build/checks/cases/eco3_route_held_wire
mkdir -p $work

cat > $work/before.def <<'DEF'
VERSION 5.8 ;
DESIGN held_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - u_in.state_next ( u_in.state_reg QN ) ( u_in.next_gate A ) + USE SIGNAL
      + ROUTED M2 ( 1017 2025 ) ( 1845 * )
      NEW M1 ( 1017 2025 ) VIA12
      NEW M1 ( 1845 2025 ) VIA12 ;
    - spare_g01_lo ( spare_g01_tielo L ) ( spare_g01_nand2_0 A ) + USE SIGNAL
      + ROUTED M3 ( 3033 2025 ) ( * 2385 )
      NEW M1 ( 3033 2025 ) VIA12
      NEW M2 ( 3033 2025 ) VIA23 ;
END NETS
END DESIGN
DEF

# The listed tie net is rewired, and the unlisted net moves one track.
sed -e 's/( 3033 2025 ) ( \* 2385 )/( 3069 2025 ) ( * 2385 )/' \
    -e 's/( 1017 2025 ) ( 1845 \* )/( 1017 2061 ) ( 1845 * )/' $work/before.def > $work/after.def
echo spare_g01_lo > $work/nets.txt

exec ${PYTHON_EXE:-python3} eco/eco3_splice.py --before $work/before.def --after $work/after.def \
    --nets $work/nets.txt --layers M2-M3
