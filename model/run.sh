#!/bin/sh
# Run one model check: run.sh DIR NAME MODEL MODE EXPECT [CONSTANT=VALUE ...]
#
# MODE is "full" or "safety" (the liveness property is left out). EXPECT is
# "pass", or the text of the property that a broken rule must violate.

set -u

dir=$1
name=$2
model=$3
mode=$4
expect=$5
shift 5

threads=${MODEL_THREADS:-4}
cc=${MODEL_CC:-cc}
mkdir -p "$dir"
log=$dir/$name.log

fail() {
    echo "FAIL $name: $*"
    exit 1
}

# constants
edit=""
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^ *$constant : [0-9]*;" "$model" || fail "no constant $constant in $model"
    edit="$edit -e s/^\([[:space:]]*$constant[[:space:]]*:[[:space:]]*\)[0-9]*;/\1$value;/"
done
if [ "$mode" = safety ]; then
    edit="$edit -e /^liveness/,/;\$/d"
fi
if [ -n "$edit" ]; then
    sed $edit "$model" > "$dir/$name.m" || fail "cannot write $dir/$name.m"
else
    cp "$model" "$dir/$name.m" || fail "cannot write $dir/$name.m"
fi

# verifier
command -v rumur > /dev/null || fail "rumur not found (Debian package rumur)"
rumur --deadlock-detection stuck --threads "$threads" --output "$dir/$name.c" "$dir/$name.m" \
    > "$log" 2>&1 || fail "model does not translate, see $log"
$cc -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread >> "$log" 2>&1 \
    || fail "verifier does not compile, see $log"

start=$(date +%s)
"$dir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(grep -a -o '^[[:space:]]*[0-9]* states,' "$log" | tail -n 1 | tr -dc '0-9')
[ -n "$states" ] || fail "verifier ended without a state count, see $log"
found=$(grep -a -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
[ -n "$found" ] || found=$(grep -a -m 1 'liveness property .* violated' "$log" | sed 's/^[[:space:]]*//')

if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && grep -a -q 'No error found' "$log" \
        || fail "$found ($states states, see $log)"
    echo "PASS $name: $states states in $seconds s"
else
    [ $status -ne 0 ] || fail "broken rule not found in $states states"
    case "$found" in
        *"$expect"*) ;;
        *) fail "expected \"$expect\", got \"$found\", see $log" ;;
    esac
    echo "PASS $name: found \"$expect\" after $states states in $seconds s"
fi
