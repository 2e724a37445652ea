#!/bin/sh
# Bounded wait of a register access on the playout's context macro, on a copy with the ECO patches.
# Usage: tests/playout_wait.sh [tasks], by default the tasks bound and cover, in $PLAYOUT_WAIT_DIR, with
# the patches of $PLAYOUT_WAIT_PATCHES (make playout-wait sets both).
# Exits 0 only when every task passes.
set -e

repository=$(cd "$(dirname "$0")/.." && pwd)
folder=${PLAYOUT_WAIT_DIR:-build/playout_wait}
tasks=${*:-bound cover}
case $folder in
  /*) ;;
  *) folder=$repository/$folder ;;
esac

# Patched copy, with the patches in the order that make gives
patches=${PLAYOUT_WAIT_PATCHES:?playout_wait: PLAYOUT_WAIT_PATCHES names no patch}
rm -rf "$folder"
mkdir -p "$folder"
cp -r "$repository/rtl" "$repository/tb" "$folder"
for file in $patches; do
  patch -p1 -d "$folder" --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$repository/$file" > /dev/null \
    || { echo "playout_wait: $file does not apply"; exit 1; }
done
grep -q 'pick_open' "$folder/rtl/playout_unit.sv" || { echo "playout_wait: the copy has no pick_open"; exit 1; }

cp "$repository/tests/playout_wait.sby" "$repository/tests/playout_wait_props.sv" "$folder"
cd "$folder"

# One task at a time, each on one core
status=0
for task in $tasks; do
  code=0
  timeout 3600 sby -f playout_wait.sby "$task" > "$task.log" 2>&1 || code=$?
  grep -E 'Reached cover|failed assertion|counterexample trace|returned|DONE' "$task.log" | sed 's/^SBY [0-9:]* //'
  if [ $code -eq 0 ]; then
    echo "playout_wait: $task PASS"
  else
    [ $code -ne 124 ] || echo "playout_wait: $task timed out after 3600 s"
    echo "playout_wait: $task FAIL (sby ended with $code, log in $folder/$task.log)"
    status=1
  fi
done
exit $status
