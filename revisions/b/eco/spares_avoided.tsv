spare	reason
spare_102_xor2	its input B lies under the VDD strap at x 978 to 982 um, and the branch leaving it north crossed the strap's via stack on Metal2 in every routing trial of run R17
