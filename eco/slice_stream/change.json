{
  "level": "sdu_slice",
  "prefer": "dense",
  "clock": "clknet_leaf_40_clk",
  "nets": [
    "joins_store_n", "joins_owned_n", "joins_inc", "joins_inc_n", "joins_clear",
    "joins_q0_n", "joins_q1_n", "joins_q2_n", "joins_q3_n", "joins_q2",
    "joins_low_ones", "joins_low_ones_n", "joins_three_ones_n", "joins_high_ones",
    "joins_carry1", "joins_carry2", "joins_carry3",
    "joins_next0", "joins_next1", "joins_next2", "joins_next3",
    "joins_d0", "joins_d1", "joins_d2", "joins_d3",
    "join_limit_n", "queue_room", "queue_room_n"
  ],
  "cells": [
    {"name": "store_n", "kind": "oai22", "pins": {"A1": "net3794", "B1": "net2599", "B2": "net3795", "Y": "joins_store_n"}, "tie": ["A2"]},
    {"name": "owned_n", "kind": "inv", "pins": {"A": "_11430_", "Y": "joins_owned_n"}},
    {"name": "inc", "kind": "nor2", "pins": {"A": "joins_store_n", "B": "joins_owned_n", "Y": "joins_inc"}},
    {"name": "inc_n", "kind": "inv", "pins": {"A": "joins_inc", "Y": "joins_inc_n"}},
    {"name": "clear", "kind": "nand2", "pins": {"A": "net2795", "B": "_08924_", "Y": "joins_clear"}},
    {"name": "room", "kind": "inv", "pins": {"A": "net3019", "Y": "queue_room"}},
    {"name": "room_n", "kind": "nand2", "pins": {"A": "queue_room", "B": "join_limit_n", "Y": "queue_room_n"}},
    {"name": "low_ones", "kind": "nor2", "pins": {"A": "joins_q0_n", "B": "joins_q1_n", "Y": "joins_low_ones"}},
    {"name": "high_ones", "kind": "nor2", "pins": {"A": "joins_q2_n", "B": "joins_q3_n", "Y": "joins_high_ones"}},
    {"name": "limit_n", "kind": "nand2", "pins": {"A": "joins_low_ones", "B": "joins_high_ones", "Y": "join_limit_n"}},
    {"name": "low_ones_n", "kind": "inv", "pins": {"A": "joins_low_ones", "Y": "joins_low_ones_n"}},
    {"name": "q2", "kind": "inv", "pins": {"A": "joins_q2_n", "Y": "joins_q2"}},
    {"name": "three_ones_n", "kind": "nand2", "pins": {"A": "joins_low_ones", "B": "joins_q2", "Y": "joins_three_ones_n"}},
    {"name": "carry1", "kind": "nor2", "pins": {"A": "joins_inc_n", "B": "joins_q0_n", "Y": "joins_carry1"}},
    {"name": "carry2", "kind": "nor2", "pins": {"A": "joins_inc_n", "B": "joins_low_ones_n", "Y": "joins_carry2"}},
    {"name": "carry3", "kind": "nor2", "pins": {"A": "joins_inc_n", "B": "joins_three_ones_n", "Y": "joins_carry3"}},
    {"name": "next0", "kind": "xor2", "pins": {"A": "joins_q0_n", "B": "joins_inc", "Y": "joins_next0"}},
    {"name": "next1", "kind": "xor2", "pins": {"A": "joins_q1_n", "B": "joins_carry1", "Y": "joins_next1"}},
    {"name": "next2", "kind": "xor2", "pins": {"A": "joins_q2_n", "B": "joins_carry2", "Y": "joins_next2"}},
    {"name": "next3", "kind": "xor2", "pins": {"A": "joins_q3_n", "B": "joins_carry3", "Y": "joins_next3"}},
    {"name": "d0", "kind": "nor2", "pins": {"A": "joins_clear", "B": "joins_next0", "Y": "joins_d0"}},
    {"name": "d1", "kind": "nor2", "pins": {"A": "joins_clear", "B": "joins_next1", "Y": "joins_d1"}},
    {"name": "d2", "kind": "nor2", "pins": {"A": "joins_clear", "B": "joins_next2", "Y": "joins_d2"}},
    {"name": "d3", "kind": "nor2", "pins": {"A": "joins_clear", "B": "joins_next3", "Y": "joins_d3"}},
    {"name": "joins0", "kind": "dff", "pins": {"D": "joins_d0", "QN": "joins_q0_n"}, "tie": ["SE", "SI"]},
    {"name": "joins1", "kind": "dff", "pins": {"D": "joins_d1", "QN": "joins_q1_n"}, "tie": ["SE", "SI"]},
    {"name": "joins2", "kind": "dff", "pins": {"D": "joins_d2", "QN": "joins_q2_n"}, "tie": ["SE", "SI"]},
    {"name": "joins3", "kind": "dff", "pins": {"D": "joins_d3", "QN": "joins_q3_n"}, "tie": ["SE", "SI"]}
  ],
  "moves": [
    {"cell": "_25488_", "pin": "B1", "from": "net3019", "to": "queue_room_n"},
    {"cell": "_25488_", "pin": "B2", "from": "net3019", "to": "queue_room_n"},
    {"cell": "_31904_", "pin": "A1", "from": "net3019", "to": "queue_room_n"},
    {"cell": "_39092_", "pin": "B", "from": "net3019", "to": "queue_room_n"},
    {"cell": "remap4418", "pin": "B", "from": "net3019", "to": "queue_room_n"}
  ]
}
