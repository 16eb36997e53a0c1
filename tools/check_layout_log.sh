#!/bin/sh
# Layout log check: errors, and constraints that name nothing

log=$1
if [ ! -s "$log" ]; then
  echo "missing layout log $log"
  exit 1
fi

# Errors and names that match no object
pattern='^\[ERROR|^Error|\[WARNING STA-(0349|0351|0363|0366|0471)\]|not found|does nothing'
if grep -En "$pattern" "$log"; then
  echo "$log: the run has errors or constraints that match nothing"
  exit 1
fi
echo "$log: no errors, every constraint matched"
