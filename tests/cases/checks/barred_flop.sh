#!/bin/sh
# Writes a copy of a netlist with its first SDFHx1_ASAP7_75t_L swapped to the
# RVT twin, which the kit bars, and prints the name of that instance:
#   tests/cases/checks/barred_flop.sh NETLIST OUT
set -e
awk -v out="$2" '
  !swapped && $1 == "SDFHx1_ASAP7_75t_L" {
    sub(/SDFHx1_ASAP7_75t_L/, "SDFHx1_ASAP7_75t_R")
    print $2
    swapped = 1
  }
  { print > out }
' "$1"
