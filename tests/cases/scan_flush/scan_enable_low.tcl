# the scan enable of one mid-chain flop tied low, so that it captures its functional input
tie_low $block SDFH* SE mid_chain
