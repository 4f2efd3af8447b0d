lassign $argv source target port

set file [open $source]
set text [read $file]
close $file

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set header [regsub -all "\\m$port\\M\\s*,\\s*" $header ""]
set header [regsub -all ",\\s*\\m$port\\M" $header ""]
set body [string range $text [expr {$header_end + 1}] end]
set body [regsub -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;"]

set file [open $target w]
puts -nonewline $file $header$body
close $file
