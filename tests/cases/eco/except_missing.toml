# Written by flow/eco/frozen_except.py from the ECO's record; make
# check-eco-except fails when a rebuild gives other names.
[frozen]
except = [
  # Flops of the new HOLDOFF bits 31:16 in u_command, and of holdoff_reg
  # and remaining bits 31:16 in u_trigger. Each joins the clock tree at a
  # leaf and a scan chain, so the tree gains a sink.
  "u_command.holdoff[16]$_DFFE_PP_",
  "u_command.holdoff[17]$_DFFE_PP_",
  "u_command.holdoff[18]$_DFFE_PP_",
  "u_command.holdoff[19]$_DFFE_PP_",
  "u_command.holdoff[20]$_DFFE_PP_",
  "u_command.holdoff[21]$_DFFE_PP_",
  "u_command.holdoff[22]$_DFFE_PP_",
  "u_command.holdoff[23]$_DFFE_PP_",
  "u_command.holdoff[24]$_DFFE_PP_",
  "u_command.holdoff[25]$_DFFE_PP_",
  "u_command.holdoff[26]$_DFFE_PP_",
  "u_command.holdoff[27]$_DFFE_PP_",
  "u_command.holdoff[28]$_DFFE_PP_",
  "u_command.holdoff[29]$_DFFE_PP_",
  "u_command.holdoff[30]$_DFFE_PP_",
  "u_command.holdoff[31]$_DFFE_PP_",
  "u_trigger.holdoff_reg[16]$_DFF_P_",
  "u_trigger.holdoff_reg[17]$_DFF_P_",
  "u_trigger.holdoff_reg[18]$_DFF_P_",
  "u_trigger.holdoff_reg[19]$_DFF_P_",
  "u_trigger.holdoff_reg[20]$_DFF_P_",
  "u_trigger.holdoff_reg[21]$_DFF_P_",
  "u_trigger.holdoff_reg[22]$_DFF_P_",
  "u_trigger.holdoff_reg[23]$_DFF_P_",
  "u_trigger.holdoff_reg[24]$_DFF_P_",
  "u_trigger.holdoff_reg[25]$_DFF_P_",
  "u_trigger.holdoff_reg[26]$_DFF_P_",
  "u_trigger.holdoff_reg[27]$_DFF_P_",
  "u_trigger.holdoff_reg[28]$_DFF_P_",
  "u_trigger.holdoff_reg[29]$_DFF_P_",
  "u_trigger.holdoff_reg[30]$_DFF_P_",
  "u_trigger.holdoff_reg[31]$_DFF_P_",
  "u_trigger.remaining[16]$_DFFE_PP_",
  "u_trigger.remaining[17]$_DFFE_PP_",
  "u_trigger.remaining[18]$_DFFE_PP_",
  "u_trigger.remaining[19]$_DFFE_PP_",
  "u_trigger.remaining[20]$_DFFE_PP_",
  "u_trigger.remaining[21]$_DFFE_PP_",
  "u_trigger.remaining[22]$_DFFE_PP_",
  "u_trigger.remaining[23]$_DFFE_PP_",
  "u_trigger.remaining[24]$_DFFE_PP_",
  "u_trigger.remaining[25]$_DFFE_PP_",
  "u_trigger.remaining[26]$_DFFE_PP_",
  "u_trigger.remaining[27]$_DFFE_PP_",
  "u_trigger.remaining[28]$_DFFE_PP_",
  "u_trigger.remaining[29]$_DFFE_PP_",
  "u_trigger.remaining[30]$_DFFE_PP_",
  "u_trigger.remaining[31]$_DFFE_PP_",
  # Gates and buffers of release 1.0 that fed only the old next-state
  # logic of u_command.response_data[31:16] and u_trigger.blocked. Those
  # registers now read the new cones, so these cells have no load left
  # and are removed.
  "_11960_",  # INVx3_ASAP7_75t_L
  "_12100_",  # AND5x1_ASAP7_75t_R
  "_12101_",  # OA332x1_ASAP7_75t_R
  "_12102_",  # OA332x2_ASAP7_75t_R
  "_12103_",  # OA211x2_ASAP7_75t_R
  "_12104_",  # OA21x2_ASAP7_75t_R
  "_12107_",  # OR2x4_ASAP7_75t_L
  "_12108_",  # OR2x2_ASAP7_75t_SL
  "_12109_",  # AND4x1_ASAP7_75t_R
  "_12111_",  # OA22x2_ASAP7_75t_R
  "_12112_",  # OA331x2_ASAP7_75t_R
  "_12113_",  # OAI21x1_ASAP7_75t_R
  "_12114_",  # AND4x1_ASAP7_75t_R
  "_12115_",  # OA332x1_ASAP7_75t_R
  "_12116_",  # OR2x2_ASAP7_75t_L
  "_12117_",  # OA211x2_ASAP7_75t_R
  "_12118_",  # INVx1_ASAP7_75t_R
  "_12119_",  # AO32x1_ASAP7_75t_L
  "_12120_",  # AND4x1_ASAP7_75t_R
  "_12121_",  # OA22x2_ASAP7_75t_R
  "_12122_",  # OA332x2_ASAP7_75t_L
  "_12123_",  # OAI21x1_ASAP7_75t_R
  "_12124_",  # AND4x2_ASAP7_75t_L
  "_12125_",  # OA332x1_ASAP7_75t_L
  "_12126_",  # OA211x2_ASAP7_75t_L
  "_12127_",  # INVx1_ASAP7_75t_R
  "_12128_",  # AO32x1_ASAP7_75t_R
  "_12129_",  # AND4x2_ASAP7_75t_SL
  "_12130_",  # OA22x2_ASAP7_75t_R
  "_12131_",  # OA332x1_ASAP7_75t_R
  "_12132_",  # OAI21x1_ASAP7_75t_R
  "_12133_",  # AND4x1_ASAP7_75t_R
  "_12134_",  # OA332x1_ASAP7_75t_R
  "_12135_",  # OA211x2_ASAP7_75t_R
  "_12136_",  # INVx1_ASAP7_75t_R
  "_12137_",  # AO32x1_ASAP7_75t_L
  "_12138_",  # AND4x2_ASAP7_75t_R
  "_12139_",  # OA22x2_ASAP7_75t_R
  "_12140_",  # OA332x2_ASAP7_75t_R
  "_12141_",  # OAI21x1_ASAP7_75t_R
  "_12142_",  # AND4x1_ASAP7_75t_R
  "_12143_",  # OA22x2_ASAP7_75t_R
  "_12144_",  # OA332x1_ASAP7_75t_R
  "_12145_",  # OAI21x1_ASAP7_75t_R
  "_12146_",  # AND4x2_ASAP7_75t_R
  "_12147_",  # OA22x2_ASAP7_75t_R
  "_12148_",  # OA332x1_ASAP7_75t_R
  "_12149_",  # OAI21x1_ASAP7_75t_R
  "_12150_",  # AND4x2_ASAP7_75t_R
  "_12151_",  # OA22x2_ASAP7_75t_R
  "_12152_",  # OA331x1_ASAP7_75t_R
  "_12153_",  # OAI21x1_ASAP7_75t_R
  "_12154_",  # AND4x1_ASAP7_75t_R
  "_12155_",  # OA22x2_ASAP7_75t_R
  "_12156_",  # OA332x1_ASAP7_75t_R
  "_12157_",  # OAI21x1_ASAP7_75t_R
  "_12158_",  # AND4x2_ASAP7_75t_SL
  "_12159_",  # OA22x2_ASAP7_75t_R
  "_12160_",  # OA332x1_ASAP7_75t_R
  "_12161_",  # OAI21x1_ASAP7_75t_R
  "_12162_",  # AND4x2_ASAP7_75t_L
  "_12163_",  # OA22x2_ASAP7_75t_R
  "_12164_",  # OA332x1_ASAP7_75t_R
  "_12165_",  # OAI21x1_ASAP7_75t_R
  "_12166_",  # AND4x1_ASAP7_75t_R
  "_12167_",  # OA22x2_ASAP7_75t_R
  "_12168_",  # OA332x2_ASAP7_75t_R
  "_12169_",  # OAI21x1_ASAP7_75t_R
  "_12170_",  # AND4x1_ASAP7_75t_R
  "_12171_",  # OA22x2_ASAP7_75t_R
  "_12172_",  # OA332x2_ASAP7_75t_R
  "_12173_",  # OAI21x1_ASAP7_75t_R
  "_16576_",  # AND4x1_ASAP7_75t_R
  "_16577_",  # AND5x1_ASAP7_75t_R
  "_16578_",  # AND4x1_ASAP7_75t_R
  "_16579_",  # AND3x1_ASAP7_75t_R
  "_16580_",  # AND3x1_ASAP7_75t_R
  "_16581_",  # AND4x1_ASAP7_75t_R
  "_16582_",  # AND5x1_ASAP7_75t_R
  "_16583_",  # AND4x1_ASAP7_75t_R
  "_16584_",  # AND4x1_ASAP7_75t_R
  "_16585_",  # AO331x1_ASAP7_75t_R
  "_16586_",  # NOR2x1_ASAP7_75t_R
  "load_slew8570",  # BUFx2_ASAP7_75t_R
  "load_slew8571",  # BUFx2_ASAP7_75t_R
  "load_slew8572",  # BUFx2_ASAP7_75t_R
  "load_slew8573",  # BUFx2_ASAP7_75t_R
  "load_slew8574",  # BUFx2_ASAP7_75t_R
  "load_slew8641",  # BUFx3_ASAP7_75t_R
  "load_slew8646",  # BUFx2_ASAP7_75t_L
  "load_slew8647",  # BUFx2_ASAP7_75t_R
  "load_slew8653",  # BUFx3_ASAP7_75t_R
  "load_slew8654",  # BUFx3_ASAP7_75t_R
  "load_slew8656",  # BUFx2_ASAP7_75t_R
  "load_slew8657",  # BUFx2_ASAP7_75t_R
  "load_slew8658",  # BUFx3_ASAP7_75t_R
  "load_slew8660",  # BUFx3_ASAP7_75t_R
  "load_slew8661",  # BUFx3_ASAP7_75t_R
  "load_slew8662",  # BUFx3_ASAP7_75t_R
  "load_slew8663",  # BUFx2_ASAP7_75t_R
  "load_slew8664",  # BUFx2_ASAP7_75t_R
  "load_slew8850",  # BUFx3_ASAP7_75t_R
  "load_slew8858",  # BUFx3_ASAP7_75t_R
  "load_slew8859",  # BUFx3_ASAP7_75t_R
  "load_slew8860",  # BUFx2_ASAP7_75t_R
  "load_slew8865",  # BUFx2_ASAP7_75t_R
  "load_slew8867",  # BUFx2_ASAP7_75t_R
  "load_slew8868",  # BUFx2_ASAP7_75t_R
  "load_slew8869",  # BUFx2_ASAP7_75t_R
  "load_slew8870",  # BUFx2_ASAP7_75t_R
  "load_slew8871",  # BUFx2_ASAP7_75t_R
  "load_slew8872",  # BUFx3_ASAP7_75t_R
  "load_slew8873",  # BUFx3_ASAP7_75t_R
  "load_slew8874",  # BUFx2_ASAP7_75t_R
  "load_slew8944",  # BUFx2_ASAP7_75t_R
  "load_slew8945",  # BUFx2_ASAP7_75t_R
  "load_slew8946",  # BUFx2_ASAP7_75t_R
  "load_slew8974",  # BUFx3_ASAP7_75t_R
  "load_slew8975",  # BUFx3_ASAP7_75t_R
  "load_slew8976",  # BUFx3_ASAP7_75t_R
  "load_slew8977",  # BUFx2_ASAP7_75t_R
  "load_slew8978",  # BUFx3_ASAP7_75t_R
  "load_slew9378",  # BUFx2_ASAP7_75t_R
  "load_slew9379",  # BUFx2_ASAP7_75t_R
  "load_slew9380",  # BUFx2_ASAP7_75t_R
  "load_slew9381",  # BUFx2_ASAP7_75t_R
  "load_slew9382",  # BUFx2_ASAP7_75t_R
  "load_slew9383",  # BUFx2_ASAP7_75t_R
  "load_slew9861",  # BUFx2_ASAP7_75t_R
  "load_slew9862",  # BUFx2_ASAP7_75t_R
  "load_slew9863",  # BUFx2_ASAP7_75t_R
  "load_slew9864",  # BUFx2_ASAP7_75t_R
  "load_slew9865",  # BUFx2_ASAP7_75t_R
  "load_slew9866",  # BUFx2_ASAP7_75t_R
  "load_slew9867",  # BUFx2_ASAP7_75t_R
  "max_length8655",  # BUFx2_ASAP7_75t_R
  "max_length8866",  # BUFx2_ASAP7_75t_R
  "rebuffer1477",  # BUFx2_ASAP7_75t_R
  "rebuffer3315",  # BUFx3_ASAP7_75t_R
  "rebuffer3316",  # BUFx2_ASAP7_75t_R
  "rebuffer3317",  # BUFx2_ASAP7_75t_R
  "rebuffer3318",  # BUFx2_ASAP7_75t_R
  "rebuffer3319",  # BUFx3_ASAP7_75t_R
  "rebuffer3321",  # BUFx2_ASAP7_75t_R
  "rebuffer3322",  # BUFx3_ASAP7_75t_R
  "rebuffer3323",  # BUFx2_ASAP7_75t_L
  "rebuffer3324",  # BUFx2_ASAP7_75t_L
  "rebuffer3325",  # BUFx2_ASAP7_75t_L
  "rebuffer3327",  # BUFx3_ASAP7_75t_R
  "rebuffer3328",  # BUFx2_ASAP7_75t_R
  "rebuffer3329",  # BUFx2_ASAP7_75t_SL
  "rebuffer4018",  # BUFx3_ASAP7_75t_R
  "rebuffer4668",  # BUFx6f_ASAP7_75t_L
  "rebuffer4672",  # BUFx2_ASAP7_75t_R
  "rebuffer4673",  # BUFx3_ASAP7_75t_R
  "rebuffer4704",  # BUFx3_ASAP7_75t_L
  "rebuffer5732",  # BUFx2_ASAP7_75t_L
  "rebuffer5736",  # BUFx2_ASAP7_75t_L
  "rebuffer5738",  # BUFx2_ASAP7_75t_R
  "rebuffer900",  # BUFx2_ASAP7_75t_L
  "rebuffer902",  # BUFx2_ASAP7_75t_R
  "rebuffer930",  # BUFx2_ASAP7_75t_R
  "rebuffer934",  # BUFx3_ASAP7_75t_R
  "rebuffer935",  # BUFx2_ASAP7_75t_R
  "rebuffer963",  # BUFx2_ASAP7_75t_R
  "rebuffer966",  # BUFx2_ASAP7_75t_SL
  "rebuffer968",  # BUFx3_ASAP7_75t_R
  "rebuffer972",  # BUFx2_ASAP7_75t_SL
  "rebuffer976",  # BUFx2_ASAP7_75t_L
  "rebuffer978",  # BUFx2_ASAP7_75t_R
  "rebuffer980",  # BUFx2_ASAP7_75t_R
  "rebuffer984",  # BUFx2_ASAP7_75t_R
  "rebuffer986",  # BUFx2_ASAP7_75t_R
  "rebuffer988",  # BUFx2_ASAP7_75t_R
]
