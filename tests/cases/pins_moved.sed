# Move the clock pin (0.042, 57.42) of the grade's placed DEF 0.24 um north
s/^\( *+ [A-Z]* ( 42 \)57420 ) N ;$/\157660 ) N ;/
