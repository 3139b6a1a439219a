#!/bin/sh
# Mutant copy of one RTL module
# Usage: mutant_copy.sh SOURCE MODULE COPY SED_FILE OUTPUT
# Writes SOURCE with module MODULE renamed to COPY and the edits of SED_FILE applied. Each line of SED_FILE is
# one sed command that must change exactly one line, so that a changed source cannot leave the copy unmutated.

source=$1
module=$2
copy=$3
edits=$4
output=$5

if [ ! -f "$source" ] || [ ! -f "$edits" ] || [ -z "$output" ]; then
  echo "mutant copy: usage: mutant_copy.sh SOURCE MODULE COPY SED_FILE OUTPUT"
  exit 1
fi
mkdir -p "$(dirname "$output")"
rm -f "$output"
work="$output.part"

# Rename the module
sed "s/^module $module\b/module $copy/" "$source" > "$work"
if [ "$(grep -c "^module $copy\b" "$work")" != 1 ]; then
  echo "mutant copy: no module $module in $source"
  rm -f "$work"
  exit 1
fi

# Apply each edit and count the lines that it changed
grep -v '^#' "$edits" | grep -v '^$' | while IFS= read -r edit; do
  sed -e "$edit" "$work" > "$work.next" || exit 1
  changed=$(diff "$work" "$work.next" | grep -c '^<')
  if [ "$changed" != 1 ]; then
    echo "mutant copy: '$edit' changed $changed lines of $source, not one"
    exit 1
  fi
  echo "mutant copy: $copy: $edit"
  mv "$work.next" "$work"
done || { rm -f "$work" "$work.next"; exit 1; }

mv "$work" "$output"
