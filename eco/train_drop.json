{
  "select": {
    "registers": [
      "u_align.state[2]",
      "u_align.state[1]",
      "u_align.state[0]"
    ],
    "value": 4,
    "name": "the search's result write (u_align.state is SLIPS)"
  },
  "block": {
    "registers": [
      "u_config.select_ctrl",
      "u_config.access_write",
      "u_config.access_data[0]"
    ],
    "value": 7,
    "name": "a TRAIN write (CTRL.TRAIN written with 1)"
  },
  "targets": [
    "u_config.slip[",
    "u_config.phase"
  ],
  "unchanged": [
    "u_align."
  ]
}
