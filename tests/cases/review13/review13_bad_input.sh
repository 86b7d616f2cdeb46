#!/bin/sh
#==========================================================
# review13_bad_input.sh : review13.py must fail on bad input
#==========================================================
# Run from the repository root after make eco1-src.
set -u
here=tests/cases/review13
work=build/review13/bad
mkdir -p $work

# the DR-26 stream on release 1.2 differs from the 1.3 expectation
if python3 $here/review13.py --copy build/eco1/src --work build/review13/eco1 $here/dr26_sector1.txt > $work/release12.out 2>&1; then
  echo "FAIL: dr26_sector1.txt passed on the release 1.2 copy"
  exit 1
fi

# an unreadable flit line stops the run
printf 'flit A request 0000 0000 0000\nexpect malformed 0\n' > $work/short_flit.txt
if python3 $here/review13.py --copy build/eco1/src --work build/review13/eco1 $work/short_flit.txt > $work/short_flit.out 2>&1; then
  echo "FAIL: a case with a short flit line passed"
  exit 1
fi
grep -q "cannot read flit line" $work/short_flit.out || { echo "FAIL: short flit line not reported"; exit 1; }

# a copy without RTL cannot be built
if python3 $here/review13.py --copy $work/empty --work $work/empty_run $here/dr26_sector1.txt > $work/empty.out 2>&1; then
  echo "FAIL: a copy without RTL passed"
  exit 1
fi
echo "PASS review13_bad_input"
