{
  "level": "sdu_top",
  "prefer": "regular",
  "clock": "clknet_leaf_23_clk",
  "nets": ["core_ready", "core_ready_before", "core_ready_twice_n"],
  "cells": [
    {"name": "ready", "kind": "inv", "pins": {"A": "_02989_", "Y": "core_ready"}},
    {"name": "ready_before", "kind": "dff", "pins": {"D": "_02989_", "QN": "core_ready_before"}, "tie": ["SE", "SI"]},
    {"name": "ready_twice_n", "kind": "nand2", "pins": {"A": "core_ready", "B": "core_ready_before", "Y": "core_ready_twice_n"}}
  ],
  "moves": [
    {"cell": "_11593_", "pin": "C", "from": "_02989_", "to": "core_ready_twice_n"}
  ]
}
