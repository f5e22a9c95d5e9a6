# the scan input of one mid-chain flop tied low
tie_low $block SDFH* SI mid_chain
