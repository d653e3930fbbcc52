# takes the first cell off the VDD net of a DEF, which leaves its supply pin open
0,/( PIN VDD ) ( [^ ]* VDD )/s/( PIN VDD ) ( [^ ]* VDD )/( PIN VDD )/
