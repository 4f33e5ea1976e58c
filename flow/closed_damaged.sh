#!/usr/bin/env bash
# ============================================================================
# closed_damaged.sh : the restore of the tile's kept database on damaged
# copies
# ============================================================================
#
# Usage: flow/closed_damaged.sh
#
# Copies closed/me_tile/final three times into scratch roots under
# build/closed_damaged, damages each copy in one way, and runs the restore
# (make CLOSED=me_tile:final build/me_tile/final.odb) in each root. Every restore
# must fail, with the message that names its damage, and leave no database:
#   changed  a line of the kept scan chains changed, its sum not: md5sum
#            names the file
#   missing  the kept netlist taken away: the restore stops at it
#   def      the DEF's sum changed, as if the database wrote another DEF
#            than the final stage did: md5sum names the DEF
# The tile's restore reads no other level's views, so it runs alone.

set -u

repo=$(pwd)
kept=closed/me_tile/final
scratch=$repo/build/closed_damaged

if [ ! -f "$kept/MD5SUMS" ]; then
  echo "closed_damaged: $kept holds no kept database"
  exit 1
fi

failed=0
for case in changed missing def; do
  root=$scratch/$case
  rm -rf "$root"
  mkdir -p "$root/closed/me_tile" "$root/build"
  for item in Makefile checks.mk verif.mk flow; do
    ln -s "$repo/$item" "$root/$item"
  done
  cp -r "$kept" "$root/closed/me_tile/"
  case $case in
    changed)
      xz -dc "$root/$kept/chains.txt.xz" | sed '1s/./X/' | xz -c > "$root/chains.txt.xz"
      mv "$root/chains.txt.xz" "$root/$kept/chains.txt.xz"
      expected="chains.txt: FAILED"
      ;;
    missing)
      rm "$root/$kept/final.v.xz"
      expected="No rule to make target 'closed/me_tile/final/final.v.xz'"
      ;;
    def)
      sed -i 's/^[0-9a-f]\{32\}  final.def$/00000000000000000000000000000000  final.def/' "$root/$kept/MD5SUMS"
      expected="final.def: FAILED"
      ;;
  esac
  log=$scratch/$case.log
  if (cd "$root" && make --no-print-directory CLOSED=me_tile:final build/me_tile/final.odb THREADS=1) > "$log" 2>&1; then
    echo "FAIL $case: the restore passed a damaged copy"
    failed=1
  elif [ -e "$root/build/me_tile/final.odb" ]; then
    echo "FAIL $case: the restore failed but left build/me_tile/final.odb"
    failed=1
  elif grep -q -- "$expected" "$log"; then
    echo "PASS $case: the restore failed as required ($expected)"
  else
    echo "FAIL $case: the restore failed for another reason, log in $log"
    tail -5 "$log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "closed_damaged: a damaged copy was not caught"
  exit 1
fi
echo "closed_damaged: all three damaged copies failed as required"
