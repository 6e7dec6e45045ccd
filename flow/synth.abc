strash
dc2 -l
&get -n
&st
&dch -f
&nf {D}
&put
buffer
upsize {D}
dnsize {D}
stime -p
