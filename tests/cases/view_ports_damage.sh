#!/bin/sh
# ============================================================================
# view_ports_damage.sh : bank hand-off folder with damaged views
# ============================================================================
set -eu
source=$(realpath "$1")
damaged=$2

# Links to the good views
rm -rf "$damaged" && mkdir -p "$damaged"
for file in "$source"/*; do
  ln -s "$file" "$damaged/"
done
rm -f "$damaged"/sf_bank.lef "$damaged"/sf_bank_slow.lib "$damaged"/sf_bank_typical.lib \
      "$damaged"/sf_bank.spef "$damaged"/sf_bank_func.sdc "$damaged"/sf_bank.gds

# LEF pin renamed
sed 's/^  PIN scan_out\[3\]$/  PIN scan_out[4]/; s/^  END scan_out\[3\]$/  END scan_out[4]/' \
  "$source"/sf_bank.lef > "$damaged"/sf_bank.lef

# Liberty output turned input
awk '/pin\("wb_req"\)/ { found = 1 }
     found && /direction/ { sub(/output/, "input"); found = 0 }
     { print }' "$source"/sf_bank_slow.lib > "$damaged"/sf_bank_slow.lib

# Liberty cut short inside a group
head -c 1000000 "$source"/sf_bank_typical.lib > "$damaged"/sf_bank_typical.lib

# SPEF port dropped
sed '/^\*PORTS/,/^\*D_NET/{/^rst_n I$/d}' "$source"/sf_bank.spef > "$damaged"/sf_bank.spef

# SDC port misspelt
sed 's/req_valid/req_vld/g' "$source"/sf_bank_func.sdc > "$damaged"/sf_bank_func.sdc

# The GDS is left out.
