#!/usr/bin/env bash
# Hold repair area and hold slack by corner and mode

set -uo pipefail

database=${1:?usage: check_hold_cells.sh DATABASE WORK [SPEF]}
work=${2:?usage: check_hold_cells.sh DATABASE WORK [SPEF]}
spef=${3:-}
name=hold_cells
limit_pct=10

fail() {
  echo "FAIL $name $1"
  exit 1
}

[[ -f $database ]] || fail "- cannot run: $database is missing"
mkdir -p "$work"
rm -f "$work"/cells.txt "$work"/slack_*.log "$work"/corners.tsv "$work"/hold_classes.txt "$work"/classes.tsv "$work"/hops.tsv "$work"/hold_cells.tsv
echo "$name: $database"

# Count the hold cells and write the netlist and parasitics for sta
CHECK_DB=$database CHECK_WORK=$work CHECK_SPEF=$spef \
  openroad -no_init -no_splash -threads 4 -exit scripts/hold_cells.tcl > "$work/cells.log" 2>&1
grep '^hold_cells:' "$work/cells.log"
[[ -f $work/cells.txt ]] || { tail -20 "$work/cells.log"; fail "- cannot run: openroad did not finish"; }
declare -A cells
read -r -a words < "$work/cells.txt"
for (( i = 0; i < ${#words[@]}; i += 2 )); do
  cells[${words[i]}]=${words[i + 1]}
done

# Time hold in each mode at each corner, three sessions at a time
echo "$name: hold slack from sta, clock tree $( (( cells[tree] )) && echo built || echo 'not built, clocks ideal')"
for mode in func shift; do
  for corner in slow typical fast; do
    CHECK_WORK=$work HOLD_CORNER=$corner HOLD_SDC=constraints/$mode.sdc HOLD_TREE=${cells[tree]} \
      sta -no_init -no_splash -threads 1 -exit scripts/hold_slack.tcl > "$work/slack_${mode}_$corner.log" 2>&1 &
  done
  wait
done

# Print one row for each corner and mode; the cells and so their share are the same in every row
share=$(awk -v hold="${cells[hold_area]}" -v total="${cells[cell_area]}" 'BEGIN {printf "%.2f", 100 * hold / total}')
shift_share=$(awk -v hold="${cells[shift_area]}" -v total="${cells[cell_area]}" 'BEGIN {printf "%.2f", 100 * hold / total}')
printf '%s: %-6s %-4s %10s %10s %12s %28s\n' "$name" mode corner "hold cells" "area um2" "share" "worst hold slack"
missing=0
worst_line=""
violated=""
for mode in func shift; do
  for corner in slow typical fast; do
    tag=$(tr '[:lower:]' '[:upper:]' <<< "${corner:0:1}${corner:0:1}")
    [[ $corner == typical ]] && tag=TT
    line=$(grep '^hold_slack:' "$work/slack_${mode}_$corner.log")
    if [[ -z $line ]]; then
      tail -5 "$work/slack_${mode}_$corner.log"
      slack="missing"
      missing=$(( missing + 1 ))
    else
      slack=$(awk '{printf "%s ps, %s failing", $5, $7}' <<< "$line")
      worst_line+="$mode/$tag $(awk '{print $5}' <<< "$line"), "
      awk '{exit !($5 < 0)}' <<< "$line" && violated+="$mode/$tag "
    fi
    printf '%s: %-6s %-4s %10d %10.2f %11s%% %28s\n' "$name" "$mode" "$tag" "${cells[hold_count]}" "${cells[hold_area]}" "$share" "$slack"
  done
done
echo "$name: the same ${cells[hold_count]} cells serve every corner and mode, so the share is $share% in each;" \
  "${cells[shift_count]} of them ($shift_share%) sit on scan paths (SI pins), which carry data only in the shift mode"
[[ -z $violated ]] || echo "$name: note: hold is violated in ${violated% }, which the sign-off timing check judges"

# Print the cells that each corner and mode still needs, by path class
classes="sram regfile scan_same_leaf scan_other_leaf scan_between rest"
echo "$name: a hold cell is needed at a corner and mode when, at some pin it protects, the early (hold) slack" \
  "less the summed delays of all hold cells on that pin's buffer chain is below 0 ps; a cell delay is the earliest" \
  "arrival at its output less that at its input, with the early derate; worst is the lowest hold slack at the pins that the class's cells protect;" \
  "a cell none of whose pins has a hold check there counts as untimed"
printf '%s: %-6s %-4s %-16s %7s %7s %8s %12s\n' "$name" mode corner class cells needed untimed "worst ps"
class_missing=0
for mode in func shift; do
  for corner in slow typical fast; do
    tag=$(tr '[:lower:]' '[:upper:]' <<< "${corner:0:1}${corner:0:1}")
    [[ $corner == typical ]] && tag=TT
    for class in $classes; do
      line=$(grep "^hold_class: $mode $corner $class " "$work/slack_${mode}_$corner.log")
      if [[ -z $line ]]; then
        printf '%s: %-6s %-4s %-16s %s\n' "$name" "$mode" "$tag" "$class" "missing"
        class_missing=$(( class_missing + 1 ))
        continue
      fi
      read -r _ _ _ _ _ count _ needed _ untimed _ worst <<< "$line"
      printf '%s: %-6s %-4s %-16s %7d %7d %8d %12s\n' "$name" "$mode" "$tag" "$class" "$count" "$needed" "$untimed" "$worst"
      printf 'corner\t%s\t%s\t%s\t%d\t%d\t%d\t%s\n' "$mode" "$corner" "$class" "$count" "$needed" "$untimed" "$worst" >> "$work/corners.tsv"
    done
  done
done

# Gather the table file
table=$work/hold_cells.tsv
if [[ -f $work/classes.tsv && -f $work/hops.tsv && -f $work/corners.tsv ]]; then
  {
    cat "$work/classes.tsv"
    echo
    cat "$work/hops.tsv"
    echo
    printf 'section\tmode\tcorner\tclass\tcells\tneeded\tuntimed\tworst_slack_ps\n'
    cat "$work/corners.tsv"
  } > "$table"
  echo "$name: table in $table"
else
  class_missing=$(( class_missing + 1 ))
fi

figure="$share% (${cells[hold_area]} of ${cells[cell_area]} um2, ${cells[hold_count]} cells), worst hold slack ps ${worst_line%, }"
(( missing == 0 )) || fail "$figure - $missing hold slack figures are missing"
(( class_missing == 0 )) || fail "$figure - $class_missing class figures or tables are missing"
awk -v share="$share" -v limit=$limit_pct 'BEGIN {exit !(share > limit)}' && fail "$figure - over $limit_pct% of standard-cell area"
echo "PASS $name $figure"
