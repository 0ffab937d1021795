#!/bin/sh
# the spare checks accept the spares that a change list names, and fail on
# an unlisted spare whose input leaves its tie cell and on a moved cell
set -e
ENGINE=${ENGINE:-build/ilm_engine}; T=${T:-build/spares/eco_selftest}
rm -rf $T && mkdir -p $T
python3 tests/spares/use_spare.py $ENGINE/final.def $T/good.def \
  --move spare_c08_buf0/A=_08447_ --move spare_c08_buf0/Y=eco_context_0 --move 'u_issue.issue_context\[0\]$_DFF_P_/D=eco_context_0' \
  --move spare_c08_and0/A=_08449_ --move spare_c08_and0/B=_08447_ --move spare_c08_and0/Y=eco_context_1 \
  --move 'u_issue.issue_context\[1\]$_DFF_P_/D=eco_context_1' > $T/good.log
python3 scripts/eco_changes.py --start $ENGINE/final.def --final $T/good.def --out $T/good.changes.csv > $T/changes.log
test `grep -c '^spare,.*,spare_c08_\(buf0\|and0\),' $T/good.changes.csv` = 5
grep -q '^new net,eco_context_0,u_issue.issue_context\\\[0\\\]\$_DFF_P_,.*,D,added$' $T/good.changes.csv
python3 tests/spares/use_spare.py $T/good.def $T/unlisted.def --move spare_c08_nand1/A=_08447_ > $T/unlisted.log
python3 tests/spares/use_spare.py $T/good.def $T/moved.def --shift spare_c08_inv0 54 > $T/moved.log
if python3 scripts/eco_changes.py --start $ENGINE/final.def --final $T/moved.def --out $T/moved.changes.csv > $T/moved_changes.log; then
  echo 'FAIL the change list was written with a moved cell'; exit 1; fi
grep -q '^FAIL cell spare_c08_inv0 moved from ' $T/moved_changes.log
python3 scripts/spare_reach.py --def $T/good.def --changes $T/good.changes.csv --all-clusters > $T/reach_good.log
python3 scripts/spare_table.py --def $T/good.def --changes $T/good.changes.csv --out $T/good.table.csv > $T/table_good.log
grep -q '^c08,.*,2,and0:eco_context_1 buf0:eco_context_0$' $T/good.table.csv
python3 scripts/check_floorplan.py --level ilm_engine --def $T/good.def --chains --changes $T/good.changes.csv > $T/floorplan_good.log
for check in reach table floorplan; do
  case $check in
    reach) command="python3 scripts/spare_reach.py --def $T/unlisted.def --changes $T/good.changes.csv --all-clusters" ;;
    table) command="python3 scripts/spare_table.py --def $T/unlisted.def --changes $T/good.changes.csv --out $T/unlisted.table.csv" ;;
    floorplan) command="python3 scripts/check_floorplan.py --level ilm_engine --def $T/unlisted.def --chains --changes $T/good.changes.csv" ;;
  esac
  if $command > $T/${check}_unlisted.log; then echo "FAIL the $check check passed an unlisted used spare"; exit 1; fi
  grep '^FAIL spare spare_c08_nand1 is not in the change list, but has A on _08447_ (its tie net is spare_c08_low)$' $T/${check}_unlisted.log
done
echo 'PASS the spare checks accepted the listed spares and failed on an unlisted one'
