#!/bin/sh
# ---------------------------------------------------------------------------
# check.sh : build and run one Murphi model or rule variant
# ---------------------------------------------------------------------------
# usage: check.sh MODEL.m BUILD_DIR NAME EXPECT [SWITCH...]
# EXPECT is "pass" or the text the failure must print. A SWITCH named
# OLD_* is set true, one named CHECK_* is set false, and NAME=VALUE sets
# a number.

set -eu

model=$1
build=$2
name=$3
expect=$4
shift 4

mkdir -p "$build"
source_file=$build/$name.m
cp "$model" "$source_file"
for switch in "$@"; do
    case $switch in
        *=*)     sed -i "s/^\(  ${switch%%=*} *: *\)[0-9]*;/\1${switch#*=};/" "$source_file"
                 switch=${switch%%=*} ;;
        CHECK_*) sed -i "s/^\(  $switch *: *\)true;/\1false;/" "$source_file" ;;
        *)       sed -i "s/^\(  $switch *: *\)false;/\1true;/" "$source_file" ;;
    esac
    grep -q "^  $switch " "$source_file" || { echo "$name: no switch $switch"; exit 1; }
done

rumur --quiet --threads 2 --deadlock-detection stuck --pack-state off \
    --output "$build/$name.c" "$source_file"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Five minutes is the limit for every model run.
start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | head -1)

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, ran past five minutes"
    exit 1
fi
if [ "$expect" = pass ]; then
    if grep -q 'No error found' "$build/$name.log"; then
        echo "$name: PASS, $states, ${seconds} s"
        exit 0
    fi
    grep -m1 'failed\|violated\|deadlock' "$build/$name.log" || true
    echo "$name: FAIL, see $build/$name.log"
    exit 1
fi
if grep -q "$expect" "$build/$name.log"; then
    echo "$name: counterexample found as expected ($expect), $states, ${seconds} s"
    exit 0
fi
echo "$name: FAIL, expected a counterexample with \"$expect\", see $build/$name.log"
exit 1
